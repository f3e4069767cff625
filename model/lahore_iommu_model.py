#!/usr/bin/env python3
import argparse
import sys

OUTPUT_PORTS = [
    ("req_ready", 1), ("cpl_valid", 1), ("cpl_data", 32), ("out_valid", 1), ("out_data", 128), ("kcn_ready", 1),
    ("axi_arvalid", 1), ("axi_araddr", 46), ("axi_arid", 4), ("axi_arlen", 8), ("axi_arsize", 3), ("axi_arburst", 2),
    ("axi_rready", 1),
    ("axi_awvalid", 1), ("axi_awaddr", 46), ("axi_awid", 4), ("axi_awlen", 8), ("axi_awsize", 3), ("axi_awburst", 2),
    ("axi_wvalid", 1), ("axi_wdata", 64), ("axi_wstrb", 8), ("axi_wlast", 1), ("axi_bready", 1),
    ("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1), ("scan_out", 16),
]

INPUT_PORTS = [
    ("core_rst_n", 1), ("apb_presetn", 1), ("req_valid", 1), ("out_ready", 1), ("cpl_ready", 1), ("kcn_valid", 1),
    ("axi_arready", 1), ("axi_rvalid", 1), ("axi_awready", 1), ("axi_wready", 1), ("axi_bvalid", 1),
    ("apb_psel", 1), ("apb_penable", 1),
]

SETS = 256
TLB_WAYS = 4
KEY_WAYS = 4
WALKERS = 8
KWB_ENTRIES = 8
WB_ENTRIES = 8
OUT_ENTRIES = 8
PAYLOAD_MACRO_ENTRIES = 32

FAULT_NONE = 0
FAULT_TRANSLATION_DISABLED = 1
FAULT_CONTEXT_INVALID = 2
FAULT_BOUNDS = 3
FAULT_ADDRESS_RANGE = 4
FAULT_ENTRY_INVALID = 5
FAULT_LARGE_FRAME = 6
FAULT_PROTECTION = 7
FAULT_KEY = 8
FAULT_BUS_ERROR = 9

COMMAND_CTX_WRITE = 1
COMMAND_CTX_READ = 2
COMMAND_INV_PAGE = 3
COMMAND_INV_FUNCTION = 4
COMMAND_INV_ALL = 5

SCOPE_PAGE = 0
SCOPE_FUNCTION = 1
SCOPE_ALL = 2

REQUEST_W = 103
FRAME_W = 34
PAGE_W = 52
CONTEXT_W = 125
COMMAND_W = 4 + 8 + 64 + CONTEXT_W
RECORD_W = 8 + 10 + 4 + 1 + 64
FAULT_WORD_W = RECORD_W + 2


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def mask(width):
    return (1 << width) - 1


def request_fields(word):
    return {
        "address": field(word, 0, 64), "function": field(word, 64, 8), "tag": field(word, 72, 10),
        "length": field(word, 82, 10), "write": field(word, 92, 1), "access_key": field(word, 93, 4),
        "attributes": field(word, 97, 6), "page": field(word, 12, PAGE_W),
    }


# registers are read as attributes during a cycle, and set() values land at commit
class Unit:

    def begin(self):
        self.next = {}

    def set(self, **values):
        self.next.update(values)

    def commit(self):
        for name, value in self.next.items():
            setattr(self, name, value)
        self.next = {}


# a write returns the old word, as the project's macro models do
class Macro:

    def __init__(self, words):
        self.storage = [0] * words
        self.read_data = 0
        self.request = None

    def access(self, chip_enable, write_enable, address, write_data=0):
        self.request = (write_enable, address, write_data) if chip_enable else None

    def commit(self):
        if self.request is not None:
            write_enable, address, write_data = self.request
            self.read_data = self.storage[address]
            if write_enable:
                self.storage[address] = write_data
        self.request = None


# a read of the address being written returns the old word
class RegisterFile:

    def __init__(self, words):
        self.storage = [0] * words
        self.read_data = 0
        self.read = None
        self.write = None

    def access(self, read_enable, read_address, write_enable, write_address, write_data):
        self.read = read_address if read_enable else None
        self.write = (write_address, write_data) if write_enable else None

    def commit(self):
        if self.read is not None:
            self.read_data = self.storage[self.read]
        if self.write is not None:
            self.storage[self.write[0]] = self.write[1]
        self.read = None
        self.write = None


class Sync(Unit):

    def __init__(self, reset_value=0):
        self.reset_value = reset_value
        self.stage1 = 0
        self.stage2 = reset_value
        self.next = {}

    @property
    def out(self):
        return self.stage2

    def step(self, rst_n, data_in):
        self.set(stage1=data_in, stage2=self.stage1 if rst_n else self.reset_value)


class HandshakeTx(Unit):
    SETTLE, IDLE, REQUEST, RELEASE = range(4)

    def __init__(self, settle_cycles):
        self.settle_cycles = settle_cycles
        self.ack_sync = Sync()
        self.state = self.SETTLE
        self.settle_count = settle_cycles
        self.req = 0
        self.data = 0
        self.next = {}

    @property
    def ready(self):
        return 1 if self.state == self.IDLE else 0

    @property
    def done(self):
        return 1 if self.state == self.RELEASE and not self.ack_sync.out else 0

    def cancelled(self, cancel):
        return 1 if self.state == self.REQUEST and not self.ack_sync.out and cancel else 0

    def step(self, rst_n, send, send_data, cancel, ack):
        ack_sync = self.ack_sync.out
        self.ack_sync.begin()
        self.ack_sync.step(rst_n, ack)
        if self.ready and send:
            self.set(data=send_data)
        if not rst_n:
            self.set(state=self.SETTLE, settle_count=self.settle_cycles, req=0)
            return
        state = self.state
        if state == self.SETTLE:
            if ack_sync:
                self.set(settle_count=self.settle_cycles)
            elif self.settle_count == 0:
                self.set(state=self.IDLE)
            else:
                self.set(settle_count=self.settle_count - 1)
        elif state == self.IDLE:
            if send:
                self.set(req=1, state=self.REQUEST)
        elif state == self.REQUEST:
            if ack_sync:
                self.set(req=0, state=self.RELEASE)
            elif cancel:
                self.set(req=0, settle_count=self.settle_cycles, state=self.SETTLE)
        elif state == self.RELEASE:
            if not ack_sync:
                self.set(state=self.IDLE)

    def commit(self):
        Unit.commit(self)
        self.ack_sync.commit()


class HandshakeRx(Unit):
    SETTLE, IDLE, BUSY = range(3)

    def __init__(self, settle_cycles):
        self.settle_cycles = settle_cycles
        self.req_sync = Sync()
        self.state = self.SETTLE
        self.settle_count = settle_cycles
        self.ack = 0
        self.ready = 0
        self.arrived = 0
        self.holding = 0
        self.finished = 0
        self.word = 0
        self.next = {}

    def step(self, rst_n, req, data, complete):
        req_sync = self.req_sync.out
        self.req_sync.begin()
        self.req_sync.step(rst_n, req)
        capture = self.state == self.IDLE and req_sync
        if capture:
            self.set(word=data)
        if not rst_n:
            self.set(state=self.SETTLE, settle_count=self.settle_cycles, ack=0, ready=0, arrived=0, holding=0, finished=0)
            return
        self.set(arrived=1 if capture else 0)
        state = self.state
        if state == self.SETTLE:
            if req_sync:
                self.set(settle_count=self.settle_cycles)
            elif self.settle_count == 0:
                self.set(ready=1, state=self.IDLE)
            else:
                self.set(settle_count=self.settle_count - 1)
        elif state == self.IDLE:
            if req_sync:
                self.set(ack=1, holding=1, finished=0, state=self.BUSY)
        elif state == self.BUSY:
            if self.holding and complete:
                self.set(holding=0, finished=1)
            if self.finished and not req_sync:
                self.set(ack=0, state=self.IDLE)

    def commit(self):
        Unit.commit(self)
        self.req_sync.commit()


class RegistersApb(Unit):

    def __init__(self):
        self.command_tx = HandshakeTx(2)
        self.key_tx = HandshakeTx(2)
        self.fault_rx = HandshakeRx(2)
        self.core_ready_sync = Sync()
        self.pready = 0
        self.pslverr = 0
        self.prdata = 0
        self.control_translate = 0
        self.control_key_check = 0
        self.key_base_staging = 0
        self.command_address = 0
        self.ctx_data = 0
        self.command_opcode = 0
        self.command_function = 0
        self.response_pending = 0
        self.response_ok = 0
        self.key_base_dirty = 0
        self.log_valid = 0
        self.log_overflow = 0
        self.log_record = 0
        self.next = {}

    def step(self, rst_n, inputs, core):
        psel = inputs["apb_psel"]
        penable = inputs["apb_penable"]
        pwrite = inputs["apb_pwrite"]
        paddr = inputs["apb_paddr"]
        pwdata = inputs["apb_pwdata"]
        strobe = 0
        for byte in range(4):
            if inputs["apb_pstrb"] >> byte & 1:
                strobe |= 0xFF << 8 * byte

        def merged(old, lsb, width):
            return ((old & ~strobe) | (pwdata & strobe)) >> lsb & mask(width)

        transfer = psel and (not penable or not self.pready)
        write_access = transfer and pwrite
        read_access = transfer and not pwrite
        core_ready = self.core_ready_sync.out
        command_busy = (not self.command_tx.ready) or self.response_pending
        word = merged(self.command_opcode | self.command_function << 8, 0, 16)
        new_opcode = field(word, 0, 4)
        new_function = field(word, 8, 8)
        opcode_legal = COMMAND_CTX_WRITE <= new_opcode <= COMMAND_INV_ALL
        command_write = write_access and paddr == 0x020
        command_error = (not opcode_legal) or command_busy or not core_ready
        command_accept = command_write and not command_error

        read_value = 0
        if paddr == 0x000:
            read_value = self.control_key_check << 1 | self.control_translate
        elif paddr == 0x004:
            read_value = self.log_overflow << 3 | self.log_valid << 2 | (1 if command_busy else 0) << 1 | core_ready
        elif paddr == 0x008:
            read_value = self.key_base_staging & 0xFFFFFFF8
        elif paddr == 0x00C:
            read_value = field(self.key_base_staging, 32, 14)
        elif paddr in (0x010, 0x014, 0x018, 0x01C):
            read_value = field(self.ctx_data, 8 * (paddr - 0x010), 32)
        elif paddr == 0x020:
            read_value = (1 if command_busy else 0) << 31 | self.command_function << 8 | self.command_opcode
        elif paddr == 0x024:
            read_value = field(self.command_address, 0, 32)
        elif paddr == 0x028:
            read_value = field(self.command_address, 32, 32)
        elif paddr == 0x030:
            read_value = field(self.log_record, 64, 23)
        elif paddr == 0x034:
            read_value = field(self.log_record, 0, 32)
        elif paddr == 0x038:
            read_value = field(self.log_record, 32, 32)

        if not rst_n:
            self.set(pready=0, pslverr=0, prdata=0)
        else:
            self.set(pready=1 if transfer else 0, pslverr=1 if command_write and command_error else 0)
            if transfer:
                self.set(prdata=read_value if read_access else 0)

        if not rst_n:
            self.set(control_translate=0, control_key_check=0, key_base_staging=0, command_address=0)
        elif write_access:
            if paddr == 0x000:
                control = merged(self.control_key_check << 1 | self.control_translate, 0, 2)
                self.set(control_translate=control & 1, control_key_check=control >> 1)
            if paddr == 0x008:
                low = merged(self.key_base_staging & 0xFFFFFFFF, 3, 29)
                self.set(key_base_staging=(self.key_base_staging & ~0xFFFFFFF8) | low << 3)
            if paddr == 0x00C:
                high = merged(field(self.key_base_staging, 32, 14), 0, 14)
                self.set(key_base_staging=(self.key_base_staging & 0xFFFFFFFF) | high << 32)
            if paddr == 0x024:
                self.set(command_address=(self.command_address & ~mask(32)) | merged(field(self.command_address, 0, 32), 0, 32))
            if paddr == 0x028:
                self.set(command_address=(self.command_address & mask(32)) | merged(field(self.command_address, 32, 32), 0, 32) << 32)

        response_load = self.response_pending and self.response_ok and self.command_opcode == COMMAND_CTX_READ
        if not rst_n:
            self.set(ctx_data=0)
        elif response_load:
            self.set(ctx_data=core.regs.core_response)
        elif write_access and paddr in (0x010, 0x014, 0x018, 0x01C):
            shift = 8 * (paddr - 0x010)
            width = 29 if paddr == 0x01C else 32
            value = merged(field(self.ctx_data, shift, 32), 0, width)
            self.set(ctx_data=(self.ctx_data & ~(mask(width) << shift)) | value << shift)

        if not rst_n:
            self.set(command_opcode=0, command_function=0, response_pending=0, response_ok=0)
        else:
            if command_accept:
                self.set(command_opcode=new_opcode, command_function=new_function)
            self.set(response_pending=self.command_tx.done)
            if self.command_tx.done:
                self.set(response_ok=core.regs.core_response_ok)

        command_word = new_opcode << 197 | new_function << 189 | self.command_address << CONTEXT_W | self.ctx_data
        self.command_tx.begin()
        self.command_tx.step(rst_n, command_accept, command_word, not core_ready, core.regs.command_rx.ack)

        key_send = self.key_tx.ready and self.key_base_dirty and core_ready
        key_cancelled = self.key_tx.cancelled(not core_ready)
        if not rst_n:
            self.set(key_base_dirty=0)
        elif (write_access and paddr == 0x00C) or key_cancelled:
            self.set(key_base_dirty=1)
        elif key_send:
            self.set(key_base_dirty=0)
        self.key_tx.begin()
        self.key_tx.step(rst_n, key_send, self.key_base_staging >> 3, not core_ready, core.regs.key_rx.ack)

        fault_clear = write_access and paddr == 0x03C
        log_valid_kept = self.log_valid and not fault_clear
        log_overflow_kept = self.log_overflow and not fault_clear
        fault_word = self.fault_rx.word
        word_missed = field(fault_word, FAULT_WORD_W - 1, 1)
        word_record_valid = field(fault_word, FAULT_WORD_W - 2, 1)
        arrived = self.fault_rx.arrived
        if not rst_n:
            self.set(log_valid=0, log_overflow=0, log_record=0)
        else:
            self.set(log_valid=1 if log_valid_kept or (arrived and word_record_valid) else 0)
            self.set(log_overflow=1 if log_overflow_kept or (arrived and (word_missed or (word_record_valid and log_valid_kept))) else 0)
            if arrived and word_record_valid and not log_valid_kept:
                self.set(log_record=field(fault_word, 0, RECORD_W))
        self.fault_rx.begin()
        self.fault_rx.step(rst_n, core.regs.fault_tx.req, core.regs.fault_tx.data, 1)

        # the synchronized core reset asserts without a core_clk edge, so it clears the crossing's source at once
        self.core_ready_sync.begin()
        self.core_ready_sync.step(rst_n, core.regs.core_side_ready & core.core_reset[1])

    def commit(self):
        Unit.commit(self)
        for unit in (self.command_tx, self.key_tx, self.fault_rx, self.core_ready_sync):
            unit.commit()


class RegistersCore(Unit):

    def __init__(self):
        self.translate_sync = Sync()
        self.key_check_sync = Sync()
        self.key_rx = HandshakeRx(2)
        self.command_rx = HandshakeRx(2)
        self.apb_ready_sync = Sync()
        self.fault_tx = HandshakeTx(64)
        self.core_response = 0
        self.core_response_ok = 0
        self.core_side_ready = 0
        self.fault_missed = 0
        self.next = {}

    @property
    def key_base(self):
        return self.key_rx.word << 3

    @property
    def cmd_valid(self):
        return self.command_rx.holding

    @property
    def cmd_opcode(self):
        return field(self.command_rx.word, COMMAND_W - 4, 4)

    @property
    def cmd_function(self):
        return field(self.command_rx.word, COMMAND_W - 12, 8)

    @property
    def cmd_address(self):
        return field(self.command_rx.word, CONTEXT_W, 64)

    @property
    def cmd_ctx_data(self):
        return field(self.command_rx.word, 0, CONTEXT_W)

    def step(self, rst_n, apb, cmd_done, cmd_ctx_rdata, core_ready, fault):
        self.translate_sync.begin()
        self.translate_sync.step(rst_n, apb.control_translate)
        self.key_check_sync.begin()
        self.key_check_sync.step(rst_n, apb.control_key_check)
        self.key_rx.begin()
        self.key_rx.step(rst_n, apb.key_tx.req, apb.key_tx.data, 1)
        self.command_rx.begin()
        self.command_rx.step(rst_n, apb.command_tx.req, apb.command_tx.data, cmd_done)

        if self.cmd_valid and cmd_done:
            self.set(core_response=field(cmd_ctx_rdata, 0, CONTEXT_W))
        if not rst_n:
            self.set(core_response_ok=0)
        elif self.command_rx.arrived:
            self.set(core_response_ok=0)
        elif self.cmd_valid and cmd_done:
            self.set(core_response_ok=1)

        if not rst_n:
            self.set(core_side_ready=0)
        else:
            self.set(core_side_ready=1 if core_ready and self.key_rx.ready and self.command_rx.ready else 0)

        self.apb_ready_sync.begin()
        self.apb_ready_sync.step(rst_n, apb.fault_rx.ready)
        apb_ready = self.apb_ready_sync.out
        fault_valid = fault is not None
        fault_send = self.fault_tx.ready and apb_ready and (fault_valid or self.fault_missed)
        if not rst_n:
            self.set(fault_missed=0)
        elif not apb_ready or fault_send:
            self.set(fault_missed=0)
        elif fault_valid:
            self.set(fault_missed=1)
        record = 0
        if fault_valid:
            function, tag, code, write, address = fault
            record = write << 86 | code << 82 | tag << 72 | function << 64 | address
        word = self.fault_missed << 88 | (1 if fault_valid else 0) << 87 | record
        self.fault_tx.begin()
        self.fault_tx.step(rst_n, fault_send, word, not apb_ready, apb.fault_rx.ack)

    def commit(self):
        Unit.commit(self)
        for unit in (self.translate_sync, self.key_check_sync, self.key_rx, self.command_rx, self.apb_ready_sync, self.fault_tx):
            unit.commit()


class RequestInput(Unit):

    def __init__(self):
        self.req_ready = 0
        self.rq_valid = 0
        self.lk_valid = 0
        self.cmp_valid = 0
        self.rq_request = 0
        self.lk_request = 0
        self.cmp_request = 0
        self.sweep_active = 1
        self.sweep_set = 0
        self.core_ready = 0
        self.next = {}

    def rooms(self, signals):
        front = self.lk_valid + self.rq_valid + self.req_ready
        out_free = OUT_ENTRIES + 1 - signals["out_count"]
        cpl_free = OUT_ENTRIES + 1 - signals["cpl_count"]
        kwb_free = KWB_ENTRIES - signals["kwb_count"]
        shared = front + signals["kr_request_valid"] + signals["kr_replay"] + 1
        out_need_replay = shared + signals["kc_out"]
        cpl_need_replay = shared + signals["kc_cpl"]
        replay_room = out_need_replay <= out_free and cpl_need_replay <= cpl_free and out_need_replay <= signals["wb_free_count"]
        alloc_room = front + signals["kr_alloc"] + 1 <= kwb_free
        return replay_room, alloc_room

    def step(self, rst_n, req_valid, req_data, signals):
        accept = req_valid and self.req_ready
        front = self.lk_valid + self.rq_valid + self.req_ready
        out_free = OUT_ENTRIES + 1 - signals["out_count"]
        cpl_free = OUT_ENTRIES + 1 - signals["cpl_count"]
        kwb_free = KWB_ENTRIES - signals["kwb_count"]

        if accept:
            self.set(rq_request=req_data & mask(REQUEST_W))
        if self.rq_valid:
            self.set(lk_request=self.rq_request)
        if self.lk_valid:
            self.set(cmp_request=self.lk_request)

        cmp_output = self.cmp_valid or signals["replay_grant"]
        cmp_allocate = self.cmp_valid or signals["alloc_grant"]
        pending_need = front + signals["kc_park"] + signals["kr_request_valid"] + self.cmp_valid + 1
        base = front + signals["kr_request_valid"] + signals["kr_replay"] + (1 if cmp_output else 0) + 1
        out_need = base + signals["kc_out"]
        cpl_need = base + signals["kc_cpl"]
        kwb_need = front + signals["kr_alloc"] + (1 if cmp_allocate else 0) + 1
        pending_ok = pending_need <= signals["pending_free_count"]
        output_ok = out_need <= out_free and cpl_need <= cpl_free and out_need <= signals["wb_free_count"]
        kwb_ok = kwb_need <= kwb_free

        # empty slots already on their way to lk and kr, each counted as 0 or 1
        lk_left = (signals["lk_demand"] - signals["lk_served"]) & 0x7
        lk_ahead = 1 - self.req_ready
        kr_left = (signals["kr_demand"] - signals["kr_served"]) & 0x7F
        kr_ahead = (1 - self.lk_valid) + (1 - self.rq_valid) + (1 - self.req_ready)
        lk_hole = lk_left > lk_ahead
        kr_hole = kr_left > kr_ahead

        ready_next = (self.core_ready and not signals["admission_block"] and not lk_hole and not kr_hole
                      and pending_ok and output_ok and kwb_ok)

        if not rst_n:
            self.set(rq_valid=0, lk_valid=0, cmp_valid=0, sweep_active=1, sweep_set=0, core_ready=0, req_ready=0)
            return
        self.set(rq_valid=1 if accept else 0, lk_valid=self.rq_valid, cmp_valid=self.lk_valid)
        if self.sweep_active:
            self.set(sweep_set=(self.sweep_set + 1) & 0xFF)
            if self.sweep_set == 0xFF:
                self.set(sweep_active=0)
        self.set(core_ready=1 if not self.sweep_active and signals["walk_cache_ready"] else 0)
        self.set(req_ready=1 if ready_next else 0)


def lk_arbiter(slot_free, sweep_active, clear_demand, tlb_fill_valid, tlb_fill_block, ctx_read_valid, command_valid):
    open_slot = slot_free and not sweep_active
    clear_valid = clear_demand != 0
    tlb_fill_ok = tlb_fill_valid and not tlb_fill_block
    grants = {
        "clear_grant": open_slot and clear_valid,
        "tlb_fill_grant": open_slot and not clear_valid and tlb_fill_ok,
        "ctx_read_grant": open_slot and not clear_valid and not tlb_fill_ok and ctx_read_valid,
        "command_grant": open_slot and not clear_valid and not tlb_fill_ok and not ctx_read_valid and command_valid,
    }
    grants = {name: 1 if value else 0 for name, value in grants.items()}
    demand = clear_demand + tlb_fill_valid + ctx_read_valid + command_valid
    served = 1 if any(grants.values()) else 0
    return grants, demand, served


def kr_arbiter(slot_free, sweep_active, kwb_count, notice_pending, key_fill_valid, replay_available, replay_ready_count,
               replay_room, alloc_room, notice_block):
    open_slot = slot_free and not sweep_active
    notice_ok = notice_pending and alloc_room
    fill_ok = key_fill_valid and alloc_room and not notice_block
    replay_ok = replay_available and replay_room and not notice_block
    drain_ok = kwb_count != 0
    grants = {
        "notice_grant": open_slot and notice_ok,
        "fill_grant": open_slot and not notice_ok and fill_ok,
        "replay_grant": open_slot and not notice_ok and not fill_ok and replay_ok,
        "drain_grant": open_slot and not notice_ok and not fill_ok and not replay_ok and drain_ok,
    }
    grants = {name: 1 if value else 0 for name, value in grants.items()}
    grants["alloc_grant"] = grants["notice_grant"] | grants["fill_grant"]
    demand = (kwb_count + notice_pending + key_fill_valid + replay_ready_count) & 0x7F
    served = 1 if (grants["notice_grant"] or grants["fill_grant"] or grants["replay_grant"] or grants["drain_grant"]) else 0
    return grants, demand, served


def context_view(word0, word1):
    return field(word1, 44, 20) << 108 | field(word0, 37, 27) << 81 | field(word1, 0, 44) << 37 | field(word0, 0, 37)


class ContextTable(Unit):

    def __init__(self):
        self.word0 = Macro(SETS)
        self.word1 = Macro(SETS)
        self.walker_read = 0
        self.command_read = 0
        self.ctx_resp_valid = 0
        self.walker_read_id = 0
        self.ctx_resp_walker = 0
        self.ctx_resp_data = 0
        self.cmp_ctx_fault = 0
        self.next = {}

    def lk_fault(self, lk_valid, lk_region, translate_enable):
        read0 = self.word0.read_data
        read1 = self.word1.read_data
        valid = field(read0, 0, 1)
        table_type = field(read0, 1, 2)
        base = field(read1, 0, 44)
        limit = field(read1, 44, 17) << 27 | field(read0, 37, 27)
        out_of_bounds = lk_region < base or lk_region > limit
        reach = {0: 11, 1: 22, 2: 33}.get(table_type)
        out_of_range = reach is not None and (lk_region >> reach) != 0
        if not translate_enable:
            return FAULT_TRANSLATION_DISABLED
        if not valid:
            return FAULT_CONTEXT_INVALID
        if out_of_bounds:
            return FAULT_BOUNDS
        if out_of_range:
            return FAULT_ADDRESS_RANGE
        return FAULT_NONE

    def step(self, rst_n, rq_valid, rq_function, lk_valid, lk_region, translate_enable, sweep_active, sweep_set,
             ctx_read_grant, ctx_read_function, ctx_read_walker, command_grant, command_write, command_function, command_data):
        chip_enable = sweep_active or command_grant or ctx_read_grant or rq_valid
        write_enable = sweep_active or (command_grant and command_write)
        if sweep_active:
            address = sweep_set
        elif command_grant:
            address = command_function
        elif ctx_read_grant:
            address = ctx_read_function
        else:
            address = rq_function
        if sweep_active:
            write0 = 0
            write1 = 0
        else:
            write0 = field(command_data, 81, 27) << 37 | field(command_data, 0, 37)
            write1 = field(command_data, 81 + 27, 17) << 44 | field(command_data, 37, 44)
        self.word0.access(chip_enable, write_enable, address, write0)
        self.word1.access(chip_enable, write_enable, address, write1)

        if lk_valid:
            self.set(cmp_ctx_fault=self.lk_fault(lk_valid, lk_region, translate_enable))

        if not rst_n:
            self.set(walker_read=0, command_read=0, ctx_resp_valid=0)
        else:
            self.set(walker_read=1 if ctx_read_grant and not sweep_active else 0,
                     command_read=1 if command_grant and not command_write and not sweep_active else 0,
                     ctx_resp_valid=self.walker_read)
        if ctx_read_grant:
            self.set(walker_read_id=ctx_read_walker)
        if self.walker_read or self.command_read:
            self.set(ctx_resp_data=context_view(self.word0.read_data, self.word1.read_data),
                     ctx_resp_walker=self.walker_read_id)

    def commit(self):
        Unit.commit(self)
        self.word0.commit()
        self.word1.commit()


class Tlb(Unit):
    FUNCTION_LSB = 1
    TAG_LSB = 9
    FRAME_LSB = 53
    PROTECTION_BIT = 87

    def __init__(self):
        self.ways = [Macro(SETS) for _ in range(TLB_WAYS)]
        self.victim = [0] * SETS
        self.clear_read_seen = 0
        self.clear_mask = [0] * TLB_WAYS
        self.cmp_hit = 0
        self.cmp_frame = 0
        self.cmp_protection = 0
        self.next = {}

    def step(self, rst_n, rq_valid, rq_function, rq_page_low, lk_valid, lk_function, lk_region, sweep_active, sweep_set,
             tlb_fill_grant, fill, clear_grant, clear):
        fill_function, fill_page, fill_frame, fill_protection = fill
        clear_write, clear_active, clear_set, clear_scope, clear_function, clear_page = clear
        fill_set = (fill_page & 0xFF) ^ fill_function
        fill_way = self.victim[fill_set]
        if not rst_n:
            self.set(victim=[0] * SETS)
        elif tlb_fill_grant:
            victim = list(self.victim)
            victim[fill_set] = (victim[fill_set] + 1) & 3
            self.set(victim=victim)

        # invalidation match, straight from the macros when the clear follows its read
        clear_read = clear_grant and not clear_write
        clear_hit = [1 if field(macro.read_data, 0, 1) and field(macro.read_data, self.FUNCTION_LSB, 8) == clear_function
                     and (clear_scope != SCOPE_PAGE or field(macro.read_data, self.TAG_LSB, 44) == clear_page >> 8) else 0
                     for macro in self.ways]
        if clear_scope == SCOPE_ALL:
            clear_ways = [1] * TLB_WAYS
        elif self.clear_read_seen:
            clear_ways = clear_hit
        else:
            clear_ways = self.clear_mask
        self.set(clear_read_seen=1 if rst_n and clear_read else 0)
        if self.clear_read_seen:
            self.set(clear_mask=clear_hit)

        if sweep_active:
            address = sweep_set
        elif clear_grant:
            address = clear_set
        elif tlb_fill_grant:
            address = fill_set
        else:
            address = (rq_page_low ^ rq_function) & 0xFF
        write_word = 0
        if not (sweep_active or (clear_active and clear_write)):
            write_word = (1 | fill_function << self.FUNCTION_LSB | (fill_page >> 8) << self.TAG_LSB
                          | fill_frame << self.FRAME_LSB | fill_protection << self.PROTECTION_BIT)

        hit = 0
        frame = 0
        protection = 0
        for way, macro in enumerate(self.ways):
            write_enable = (sweep_active or (clear_grant and clear_write and clear_ways[way])
                            or (tlb_fill_grant and fill_way == way))
            macro.access(write_enable or clear_read or rq_valid, write_enable, address, write_word)
            word = macro.read_data
            match = (field(word, 0, 1) and field(word, self.FUNCTION_LSB, 8) == lk_function
                     and field(word, self.TAG_LSB, 44) == lk_region)
            # lowest hit way only, because a page can sit in two ways until its invalidation
            if match and not hit:
                hit = 1
                frame = field(word, self.FRAME_LSB, FRAME_W)
                protection = field(word, self.PROTECTION_BIT, 1)
        if lk_valid:
            self.set(cmp_hit=hit, cmp_frame=frame, cmp_protection=protection)

    def commit(self):
        Unit.commit(self)
        for macro in self.ways:
            macro.commit()


class KeyCache(Unit):
    KEY_TAG_W = FRAME_W - 8
    KEY_LSB = 1 + FRAME_W - 8

    def __init__(self):
        self.ways = [Macro(SETS) for _ in range(KEY_WAYS)]
        self.victim = [0] * SETS
        self.kwb_valid = [0] * KWB_ENTRIES
        self.kwb_frame = [0] * KWB_ENTRIES
        self.kwb_key = [0] * KWB_ENTRIES
        self.kwb_way = [0] * KWB_ENTRIES
        self.kwb_head = 0
        self.kwb_tail = 0
        self.kwb_count = 0
        self.kr_request_valid = 0
        self.kr_fill = 0
        self.kr_notice = 0
        self.kr_read = 0
        self.kr_request = 0
        self.kr_hit = 0
        self.kr_frame = 0
        self.kr_protection = 0
        self.kr_fault = 0
        self.kr_key = 0
        self.kc_out = 0
        self.kc_cpl = 0
        self.kc_park = 0
        self.kc_notice = 0
        self.kc_park_key_only = 0
        self.kc_request = 0
        self.kc_frame = 0
        self.kc_protection = 0
        self.kc_fault = 0
        self.kc_key = 0
        self.next = {}

    @property
    def kr_alloc(self):
        return 1 if self.kr_request_valid or self.kr_fill or self.kr_notice else 0

    def step(self, rst_n, cmp, sweep_active, sweep_set, grants, key_fill, notice, replay, key_check_enable):
        cmp_valid, cmp_request, cmp_hit, cmp_frame, cmp_protection, cmp_fault = cmp
        drain_grant = grants["drain_grant"]
        fill_grant = grants["fill_grant"]
        notice_grant = grants["notice_grant"]
        key_fill_frame, key_fill_key = key_fill
        notice_frame, notice_key = notice
        replay_valid, replay_request, replay_frame, replay_protection, replay_key, replay_fault = replay

        # kr stage registers
        read_request = cmp_valid and cmp_hit and cmp_fault == FAULT_NONE
        if not rst_n:
            self.set(kr_request_valid=0, kr_fill=0, kr_notice=0, kr_read=0)
        else:
            self.set(kr_request_valid=cmp_valid, kr_fill=fill_grant, kr_notice=notice_grant,
                     kr_read=1 if read_request or fill_grant or notice_grant else 0)
        if cmp_valid:
            self.set(kr_request=cmp_request, kr_hit=cmp_hit, kr_protection=cmp_protection, kr_fault=cmp_fault)
        if cmp_valid:
            self.set(kr_frame=cmp_frame)
        elif fill_grant:
            self.set(kr_frame=key_fill_frame)
        elif notice_grant:
            self.set(kr_frame=notice_frame)
        if fill_grant:
            self.set(kr_key=key_fill_key)
        elif notice_grant:
            self.set(kr_key=notice_key)

        # macro ports
        head = self.kwb_head
        if sweep_active:
            address = sweep_set
        elif drain_grant:
            address = self.kwb_frame[head] & 0xFF
        elif fill_grant:
            address = key_fill_frame & 0xFF
        elif notice_grant:
            address = notice_frame & 0xFF
        else:
            address = cmp_frame & 0xFF
        if sweep_active:
            write_word = 0
        else:
            write_word = self.kwb_key[head] << self.KEY_LSB | (self.kwb_frame[head] >> 8) << 1 | 1
        reads = [macro.read_data for macro in self.ways]
        for way, macro in enumerate(self.ways):
            write_enable = sweep_active or (drain_grant and self.kwb_way[head] == way)
            chip_enable = write_enable or fill_grant or notice_grant or read_request
            macro.access(chip_enable, write_enable, address, write_word)

        kr_frame = self.kr_frame
        tag_match = [1 if self.kr_read and field(word, 0, 1) and field(word, 1, self.KEY_TAG_W) == kr_frame >> 8 else 0
                     for word in reads]

        # operand at kr
        op_frame = replay_frame if replay_valid else kr_frame
        op_request = replay_request if replay_valid else self.kr_request
        op_write = field(op_request, 92, 1)
        op_access_key = field(op_request, 93, 4)
        op_protection = replay_protection if replay_valid else self.kr_protection
        prior_fault = replay_fault if replay_valid else self.kr_fault
        op_request_or_replay = self.kr_request_valid or replay_valid

        kwb_match = [1 if self.kwb_valid[index] and self.kwb_frame[index] == op_frame else 0 for index in range(KWB_ENTRIES)]
        kwb_hit_key = 0
        kwb_hit_index = 0
        for index in range(KWB_ENTRIES):
            if kwb_match[index]:
                kwb_hit_key |= self.kwb_key[index]
                kwb_hit_index |= index
        kwb_hit = any(kwb_match)

        cache_key = 0
        cache_way = 0
        for way in range(KEY_WAYS):
            if tag_match[way]:
                cache_key |= field(reads[way], self.KEY_LSB, 7)
                cache_way |= way
        cache_hit = any(tag_match)

        way_taken = []
        for way in range(KEY_WAYS):
            pending = any(self.kwb_valid[index] and (self.kwb_frame[index] & 0xFF) == (kr_frame & 0xFF)
                          and self.kwb_way[index] == way for index in range(KWB_ENTRIES))
            way_taken.append(1 if (self.kr_read and field(reads[way], 0, 1)) or pending else 0)
        set_full = all(way_taken)
        free_way = 0
        for way in range(KEY_WAYS - 1, -1, -1):
            if not way_taken[way]:
                free_way = way
        fill_way = self.victim[kr_frame & 0xFF] if set_full else free_way

        key_present = kwb_hit or cache_hit or replay_valid
        if kwb_hit:
            key = kwb_hit_key
        elif replay_valid:
            key = replay_key
        else:
            key = cache_key
        allowed = ((not key_check_enable) or op_access_key == 0 or op_access_key == field(key, 3, 4)
                   or (not op_write and not field(key, 2, 1)))
        protection_fault = op_write and op_protection

        translate = complete = park = park_key_only = 0
        fault = prior_fault
        if op_request_or_replay:
            if prior_fault != FAULT_NONE:
                complete = 1
            elif self.kr_request_valid and not self.kr_hit:
                park = 1
            elif protection_fault:
                complete = 1
                fault = FAULT_PROTECTION
            elif not key_present:
                park = 1
                park_key_only = 1
            elif not allowed:
                complete = 1
                fault = FAULT_KEY
            else:
                translate = 1

        new_key = key | 0x2 | op_write
        key_changes = (not field(key, 1, 1)) or (op_write and not field(key, 0, 1))
        request_update = translate and key_changes
        update_existing = kwb_hit and (request_update or self.kr_notice)
        update_key = self.kr_key if self.kr_notice else new_key
        allocate = ((request_update and self.kr_request_valid and not kwb_hit)
                    or (self.kr_fill and not kwb_hit and not cache_hit)
                    or (self.kr_notice and not kwb_hit and cache_hit))
        allocate_key = self.kr_key if (self.kr_fill or self.kr_notice) else new_key
        allocate_way = fill_way if self.kr_fill else cache_way
        release_head = drain_grant and not (update_existing and kwb_hit_index == head)

        if not rst_n:
            self.set(victim=[0] * SETS)
        elif self.kr_fill and allocate and set_full:
            victim = list(self.victim)
            victim[kr_frame & 0xFF] = (victim[kr_frame & 0xFF] + 1) & 3
            self.set(victim=victim)

        kwb_valid = list(self.kwb_valid)
        if not rst_n:
            self.set(kwb_valid=[0] * KWB_ENTRIES, kwb_head=0, kwb_tail=0, kwb_count=0)
        else:
            if allocate:
                kwb_valid[self.kwb_tail] = 1
                self.set(kwb_tail=(self.kwb_tail + 1) % KWB_ENTRIES)
            if release_head:
                kwb_valid[head] = 0
                self.set(kwb_head=(head + 1) % KWB_ENTRIES)
            if allocate and not release_head:
                self.set(kwb_count=self.kwb_count + 1)
            elif release_head and not allocate:
                self.set(kwb_count=self.kwb_count - 1)
            self.set(kwb_valid=kwb_valid)
        kwb_frame = list(self.kwb_frame)
        kwb_key = list(self.kwb_key)
        kwb_way = list(self.kwb_way)
        for index in range(KWB_ENTRIES):
            if allocate and self.kwb_tail == index:
                kwb_frame[index] = kr_frame
                kwb_key[index] = allocate_key
                kwb_way[index] = allocate_way
            elif update_existing and kwb_match[index]:
                kwb_key[index] = update_key
        self.set(kwb_frame=kwb_frame, kwb_key=kwb_key, kwb_way=kwb_way)

        if not rst_n:
            self.set(kc_out=0, kc_cpl=0, kc_park=0, kc_notice=0)
        else:
            self.set(kc_out=translate, kc_cpl=complete, kc_park=park, kc_notice=self.kr_notice)
        if op_request_or_replay:
            self.set(kc_request=op_request, kc_park_key_only=park_key_only, kc_protection=op_protection, kc_fault=fault)
        if op_request_or_replay or self.kr_notice:
            self.set(kc_frame=op_frame)
        if self.kr_notice:
            self.set(kc_key=self.kr_key)

    def commit(self):
        Unit.commit(self)
        for macro in self.ways:
            macro.commit()


class OutputFifo(Unit):

    def __init__(self, depth=OUT_ENTRIES):
        self.depth = depth
        self.storage = [0] * depth
        self.read_pointer = 0
        self.write_pointer = 0
        self.stored = 0
        self.valid = 0
        self.data = 0
        self.count = 0
        self.pop_seen = 0
        self.next = {}

    def step(self, rst_n, push, push_data, ready):
        pop = self.valid and ready
        stored_any = self.stored != 0
        head_open = (not self.valid) or ready
        head_load = head_open and (stored_any or push)
        bypass = push and not stored_any and head_open
        store = push and not bypass
        unstore = head_open and stored_any
        if head_load:
            self.set(data=self.storage[self.read_pointer] if stored_any else push_data)
        if not rst_n:
            self.set(valid=0)
        elif head_open:
            self.set(valid=1 if stored_any or push else 0)
        if store:
            storage = list(self.storage)
            storage[self.write_pointer] = push_data
            self.set(storage=storage)
        if not rst_n:
            self.set(read_pointer=0, write_pointer=0, stored=0, count=0, pop_seen=0)
            return
        if store:
            self.set(write_pointer=(self.write_pointer + 1) % self.depth)
        if unstore:
            self.set(read_pointer=(self.read_pointer + 1) % self.depth)
        if store and not unstore:
            self.set(stored=self.stored + 1)
        elif unstore and not store:
            self.set(stored=self.stored - 1)
        self.set(pop_seen=1 if pop else 0)
        if push and not pop:
            self.set(count=(self.count + 1) & 0xF)
        elif pop and not push:
            self.set(count=(self.count - 1) & 0xF)


# a departure of a younger request, once the older ones have left, leaves the count at zero
def departures_left(ahead, pop_seen):
    return 0 if ahead == 0 else (ahead - pop_seen) & 0xF


class Notices(Unit):
    IDLE, HELD, APPLY, DRAIN, READY = range(5)

    def __init__(self):
        self.state = self.IDLE
        self.kcn_ready = 0
        self.out_ahead = 0
        self.cpl_ahead = 0
        self.notice_frame = 0
        self.notice_key = 0
        self.next = {}

    @property
    def notice_pending(self):
        return 1 if self.state == self.HELD else 0

    def step(self, rst_n, core_ready, kcn_valid, kcn_frame, kcn_key, notice_grant, kc_notice, out_count, cpl_count,
             out_pop_seen, cpl_pop_seen):
        capture = self.state == self.IDLE and core_ready and kcn_valid
        if capture:
            self.set(notice_frame=kcn_frame, notice_key=kcn_key)
        out_left = departures_left(self.out_ahead, out_pop_seen)
        cpl_left = departures_left(self.cpl_ahead, cpl_pop_seen)
        if not rst_n:
            self.set(state=self.IDLE, kcn_ready=0, out_ahead=0, cpl_ahead=0)
            return
        state = self.state
        if state == self.IDLE:
            if capture:
                self.set(state=self.HELD)
        elif state == self.HELD:
            if notice_grant:
                self.set(state=self.APPLY)
        elif state == self.APPLY:
            if kc_notice:
                self.set(out_ahead=out_count, cpl_ahead=cpl_count, state=self.DRAIN)
        elif state == self.DRAIN:
            self.set(out_ahead=out_left, cpl_ahead=cpl_left)
            if out_left == 0 and cpl_left == 0:
                self.set(kcn_ready=1, state=self.READY)
        else:
            self.set(kcn_ready=0, state=self.IDLE)


class Command(Unit):
    IDLE, CONTEXT, CONTEXT_READ, DRAIN, CLEAR, WAIT, SETTLE, BARRIER, RELEASE = range(9)

    def __init__(self):
        self.state = self.IDLE
        self.cmd_done = 0
        self.inval_valid = 0
        self.clear_left = 0
        self.clear_counter = 0
        self.clear_phase = 0
        self.settle_count = 0
        self.out_ahead = 0
        self.cpl_ahead = 0
        self.inval_function = 0
        self.inval_page = 0
        self.inval_scope = 0
        self.command_write = 0
        self.next = {}

    @property
    def command_valid(self):
        return 1 if self.state == self.CONTEXT else 0

    # no request is accepted from the drain until the clear has ended
    @property
    def admission_block(self):
        return 1 if self.state in (self.DRAIN, self.CLEAR) else 0

    @property
    def tlb_fill_block(self):
        return 1 if self.state == self.CLEAR else 0

    @property
    def clear_demand(self):
        if self.state != self.CLEAR:
            return 0
        return 1 if self.clear_left == 1 else 2

    @property
    def clear_write(self):
        # page and function scopes read each set before clearing its matching ways
        return 1 if self.inval_scope == SCOPE_ALL or self.clear_phase else 0

    @property
    def clear_set(self):
        if self.inval_scope == SCOPE_PAGE:
            return ((self.inval_page & 0xFF) ^ self.inval_function) & 0xFF
        return self.clear_counter

    def step(self, rst_n, core_ready, cmd_valid, cmd_opcode, cmd_function, cmd_page, command_grant, clear_grant,
             inval_busy, pipeline, out_count, cpl_count, out_pop_seen, cpl_pop_seen):
        start = self.state == self.IDLE and cmd_valid and core_ready
        is_context = cmd_opcode in (COMMAND_CTX_WRITE, COMMAND_CTX_READ)
        is_invalidation = cmd_opcode in (COMMAND_INV_PAGE, COMMAND_INV_FUNCTION, COMMAND_INV_ALL)
        if start:
            scope = {COMMAND_INV_PAGE: SCOPE_PAGE, COMMAND_INV_FUNCTION: SCOPE_FUNCTION}.get(cmd_opcode, SCOPE_ALL)
            self.set(inval_function=cmd_function, inval_page=cmd_page, command_write=1 if cmd_opcode == COMMAND_CTX_WRITE else 0,
                     inval_scope=scope)
        pipeline_empty = not any(pipeline)
        out_left = departures_left(self.out_ahead, out_pop_seen)
        cpl_left = departures_left(self.cpl_ahead, cpl_pop_seen)
        if not rst_n:
            self.set(state=self.IDLE, cmd_done=0, inval_valid=0, clear_left=0, clear_counter=0, clear_phase=0, settle_count=0,
                     out_ahead=0, cpl_ahead=0)
            return
        self.set(cmd_done=0, inval_valid=0)
        state = self.state
        if state == self.IDLE:
            if start:
                if is_context:
                    self.set(state=self.CONTEXT)
                elif is_invalidation:
                    self.set(state=self.DRAIN)
                else:
                    self.set(cmd_done=1, state=self.RELEASE)
        elif state == self.CONTEXT:
            if command_grant:
                if self.command_write:
                    self.set(cmd_done=1, state=self.RELEASE)
                else:
                    self.set(state=self.CONTEXT_READ)
        elif state == self.CONTEXT_READ:
            self.set(cmd_done=1, state=self.RELEASE)
        elif state == self.DRAIN:
            if pipeline_empty:
                clear_left = {SCOPE_PAGE: 2, SCOPE_FUNCTION: 512}.get(self.inval_scope, 256)
                self.set(inval_valid=1, clear_counter=0, clear_phase=0, clear_left=clear_left, state=self.CLEAR)
        elif state == self.CLEAR:
            if clear_grant:
                self.set(clear_phase=1 - self.clear_write, clear_left=self.clear_left - 1)
                if self.clear_write:
                    self.set(clear_counter=(self.clear_counter + 1) & 0xFF)
                if self.clear_left == 1:
                    self.set(state=self.WAIT)
        elif state == self.WAIT:
            if not inval_busy:
                self.set(settle_count=2, state=self.SETTLE)
        elif state == self.SETTLE:
            if self.settle_count == 0:
                self.set(out_ahead=out_count, cpl_ahead=cpl_count, state=self.BARRIER)
            else:
                self.set(settle_count=self.settle_count - 1)
        elif state == self.BARRIER:
            self.set(out_ahead=out_left, cpl_ahead=cpl_left)
            if out_left == 0 and cpl_left == 0:
                self.set(cmd_done=1, state=self.RELEASE)
        else:
            if not cmd_valid:
                self.set(state=self.IDLE)


def lowest(bits):
    for index, bit in enumerate(bits):
        if bit:
            return index
    return None


class RoundRobin(Unit):

    def __init__(self):
        self.last = WALKERS - 1
        self.next = {}

    def grant(self, request):
        for offset in range(1, WALKERS + 1):
            candidate = (self.last + offset) % WALKERS
            if request[candidate]:
                return 1, candidate
        return 0, self.last

    def step(self, rst_n, request, advance):
        valid, index = self.grant(request)
        if not rst_n:
            self.set(last=WALKERS - 1)
        elif advance and valid:
            self.set(last=index)


class Pending(Unit):
    WAIT_WALKER, WAIT_ON_WALKER, READY = range(3)

    def __init__(self, depth):
        self.depth = depth
        self.entry_valid = [0] * depth
        self.entry_state = [0] * depth
        self.entry_leader = [0] * depth
        self.entry_barrier = [0] * depth
        self.entry_key_only = [0] * depth
        self.entry_walker = [0] * depth
        self.entry_leader_index = [0] * depth
        self.entry_function = [0] * depth
        self.entry_page = [0] * depth
        self.entry_age = list(range(depth, 0, -1))
        self.age_counter = depth + 1
        self.free_index = 0
        self.pending_free_count = depth
        self.replay_ready_count = 0
        self.pick = None
        self.pick_index = 0
        self.issued_pick = None
        self.available = 0
        self.check_valid = 0
        self.check_key_only = 0
        self.check_request = 0
        self.check_frame = 0
        self.check_protection = 0
        self.place_valid = 0
        self.place_key_only = 0
        self.place_request = 0
        self.place_frame = 0
        self.place_protection = 0
        self.place_walker_match = [0] * WALKERS
        self.place_leader_match = [0] * depth
        self.place_same_previous = 0
        self.previous_started = 0
        self.previous_leader = 0
        self.previous_walker = 0
        self.previous_entry = 0
        self.loading_leader = [0] * depth
        self.hold_registered = [0] * WALKERS
        self.wait_pick = [0] * depth
        self.wait_index = 0
        self.banks = RegisterFile(PAYLOAD_MACRO_ENTRIES)
        self.flop_payload = [0] * max(depth - PAYLOAD_MACRO_ENTRIES, 1)
        self.replay_flop_request = 0
        self.frame_flop_word = 0
        self.replay_valid = 0
        self.replay_from_flops = 0
        self.replay_frame = 0
        self.replay_protection = 0
        self.replay_key = 0
        self.replay_fault = 0
        self.frame_response_valid = 0
        self.frame_response_walker = 0
        self.frame_from_flops = 0
        self.barrier_window = 0
        self.next = {}

    def older(self, first, second):
        return self.entry_age[first] < self.entry_age[second]

    @property
    def replay_available(self):
        return self.available

    @property
    def check_function(self):
        return field(self.check_request, 64, 8)

    @property
    def check_page(self):
        return field(self.check_request, 12, PAGE_W)

    @property
    def replay_request(self):
        if self.replay_from_flops:
            return self.replay_flop_request
        return self.banks.read_data & mask(REQUEST_W)

    @property
    def frame_response(self):
        word = self.frame_flop_word if self.frame_from_flops else self.banks.read_data
        return (self.frame_response_valid, self.frame_response_walker, field(word, REQUEST_W, FRAME_W),
                field(word, REQUEST_W + FRAME_W, 1), field(word, 64, 8), field(word, 12, PAGE_W))

    def state_of(self, entry, state):
        return self.entry_valid[entry] and self.entry_state[entry] == state

    def barrier_busy(self):
        return 1 if any(self.entry_barrier) or self.barrier_window != 0 else 0

    def step(self, rst_n, park, walker_view, results, frame_read, replay_grant, inval_valid):
        park_valid, park_key_only, park_request, park_frame, park_protection = park
        idle, done, returning, marked, join, walker_returned = walker_view
        frame_read_valid, frame_read_entry, frame_read_walker = frame_read
        depth = self.depth
        place_function = field(self.place_request, 64, 8)
        place_page = field(self.place_request, 12, PAGE_W)
        place_payload = self.place_protection << (REQUEST_W + FRAME_W) | self.place_frame << REQUEST_W | self.place_request

        waiting = [1 if self.state_of(entry, self.WAIT_WALKER) else 0 for entry in range(depth)]
        attached = [1 if self.state_of(entry, self.WAIT_ON_WALKER) else 0 for entry in range(depth)]
        ready = [1 if self.state_of(entry, self.READY) else 0 for entry in range(depth)]
        waiting_leader = [1 if waiting[entry] and self.entry_leader[entry] else 0 for entry in range(depth)]
        wake = [1 if attached[entry] and walker_returned[self.entry_walker[entry]] else 0 for entry in range(depth)]

        # check stage compares
        check_leader_match = [1 if (waiting_leader[entry] or self.loading_leader[entry])
                              and self.entry_function[entry] == self.check_function
                              and self.entry_page[entry] == self.check_page else 0 for entry in range(depth)]
        same_as_place = 1 if self.place_valid and self.check_function == place_function \
            and self.check_page == place_page else 0

        # registered oldest waiting leader
        any_idle = any(idle)
        lowest_idle = lowest(idle) or 0
        wait_valid = any(waiting_leader)
        wait_start = 1 if any(self.wait_pick) and any_idle else 0
        wait_index = self.wait_index
        wait_candidate = [1 if waiting_leader[entry] and not (wait_start and self.wait_pick[entry]) else 0
                          for entry in range(depth)]
        next_wait_pick = [1 if wait_candidate[entry] and not any(wait_candidate[other] and self.older(other, entry)
                                                                 for other in range(depth)) else 0
                          for entry in range(depth)]
        follower_start = [1 if waiting[entry] and not self.entry_leader[entry]
                          and self.entry_leader_index[entry] == wait_index else 0 for entry in range(depth)]

        # place decision
        walker_match = list(self.place_walker_match)
        if self.place_same_previous and self.previous_started:
            walker_match[self.previous_walker] = 1
        walker_match = [1 if walker_match[index] and not idle[index] and not marked[index] else 0
                        for index in range(WALKERS)]
        join_walker = lowest(walker_match) or 0
        park_join = 1 if self.place_valid and any(walker_match) else 0
        park_join_ready = 1 if done[join_walker] or returning[join_walker] else 0

        leader_match = list(self.place_leader_match)
        if self.place_same_previous and self.previous_leader:
            leader_match[self.previous_entry] = 1
        leader_waiting = any(leader_match[entry] and waiting[entry] for entry in range(depth))
        park_attach = wait_start and any(leader_match[entry] and self.wait_pick[entry] for entry in range(depth))
        park_leader_index = 0
        leader_walker = 0
        for entry in range(depth):
            if leader_match[entry] and waiting[entry]:
                park_leader_index |= entry
            if leader_match[entry] and attached[entry]:
                leader_walker |= self.entry_walker[entry]
        leader_attached = any(leader_match[entry] and attached[entry] for entry in range(depth)) \
            and not marked[leader_walker]
        settled = self.place_valid and not park_join and not leader_attached and not leader_waiting
        park_start = 1 if settled and not wait_valid and any_idle else 0
        new_leader = 1 if settled and not park_start else 0

        park_walker = lowest_idle
        if park_join:
            park_walker = join_walker
            park_state = self.READY if park_join_ready else self.WAIT_ON_WALKER
        elif leader_attached:
            park_walker = leader_walker
            park_state = self.READY if done[leader_walker] or returning[leader_walker] else self.WAIT_ON_WALKER
        elif park_start or park_attach:
            park_state = self.WAIT_ON_WALKER
        else:
            park_state = self.WAIT_WALKER

        # a key-only walk starting as an invalidation applies becomes a full walk
        start_key_only = self.place_key_only
        if wait_start:
            start_key_only = 1 if any(self.wait_pick[entry] and self.entry_key_only[entry] for entry in range(depth)) else 0
        if inval_valid:
            start_key_only = 0
        named = [0] * WALKERS
        for entry in range(depth):
            if attached[entry] or ready[entry]:
                named[self.entry_walker[entry]] = 1
        place_hold = [1 if self.place_valid and self.place_walker_match[index] else 0 for index in range(WALKERS)]
        hold = [1 if self.hold_registered[index] or place_hold[index] else 0 for index in range(WALKERS)]
        self.set(hold_registered=[1 if rst_n and (named[index] or place_hold[index]) else 0 for index in range(WALKERS)])
        outputs = {
            "start_valid": 1 if wait_start or park_start else 0, "start_walker": lowest_idle,
            "start_values": {"key_only": start_key_only, "frame_known": 0 if wait_start else 1,
                             "function": place_function, "page": place_page, "frame": self.place_frame,
                             "protection": self.place_protection, "entry": wait_index},
            "hold": hold,
        }

        # allocation and counts
        allocate = [0] * depth
        if self.place_valid:
            allocate[self.free_index] = 1
        issued = [1 if self.replay_valid and self.issued_pick == entry else 0 for entry in range(depth)]
        ready_left = [1 if ready[entry] and not issued[entry] else 0 for entry in range(depth)]
        next_valid = [1 if allocate[entry] or (self.entry_valid[entry] and not issued[entry]) else 0 for entry in range(depth)]
        free_index_next = next((entry for entry in range(depth) if not next_valid[entry]), 0)
        # a park written ready is counted from the cycle after it is written
        ready_and_waking = sum(1 for entry in range(depth) if ready_left[entry] or wake[entry])

        if not rst_n:
            self.set(free_index=0, pending_free_count=depth, replay_ready_count=0)
        else:
            self.set(free_index=free_index_next,
                     pending_free_count=(self.pending_free_count - park_valid + self.replay_valid) & 0x3F,
                     replay_ready_count=ready_and_waking & 0x3F)

        # park stages
        if not rst_n:
            self.set(check_valid=0, place_valid=0, previous_started=0, previous_leader=0)
        else:
            self.set(check_valid=park_valid, place_valid=self.check_valid, previous_started=park_start,
                     previous_leader=new_leader)
        if park_valid:
            self.set(check_key_only=park_key_only, check_request=park_request, check_frame=park_frame,
                     check_protection=park_protection)
        if self.check_valid:
            self.set(place_key_only=self.check_key_only, place_request=self.check_request, place_frame=self.check_frame,
                     place_protection=self.check_protection, place_walker_match=list(join),
                     place_leader_match=check_leader_match, place_same_previous=same_as_place)
        self.set(previous_walker=lowest_idle, previous_entry=self.free_index)

        # wait pick
        if not rst_n:
            self.set(wait_pick=[0] * depth)
        else:
            self.set(wait_pick=next_wait_pick)
        index = 0
        for entry in range(depth):
            if next_wait_pick[entry]:
                index |= entry
        self.set(wait_index=index)

        # age: a new entry is younger than every other
        if self.place_valid:
            ages = list(self.entry_age)
            ages[self.free_index] = self.age_counter
            self.set(entry_age=ages, age_counter=self.age_counter + 1)

        entry_valid = list(self.entry_valid)
        entry_state = list(self.entry_state)
        entry_barrier = list(self.entry_barrier)
        entry_walker = list(self.entry_walker)
        entry_leader = list(self.entry_leader)
        entry_leader_index = list(self.entry_leader_index)
        entry_key_only = list(self.entry_key_only)
        entry_function = list(self.entry_function)
        entry_page = list(self.entry_page)
        loading_leader = list(self.loading_leader)
        barrier_open = inval_valid or self.barrier_window != 0
        for entry in range(depth):
            if not rst_n:
                loading_leader[entry] = 0
            elif wait_start and self.wait_pick[entry]:
                loading_leader[entry] = 1
            elif self.frame_response_valid and self.frame_response_walker == self.entry_walker[entry]:
                loading_leader[entry] = 0
            if not rst_n:
                entry_valid[entry] = 0
                entry_state[entry] = self.WAIT_WALKER
                entry_barrier[entry] = 0
            elif allocate[entry]:
                entry_valid[entry] = 1
                entry_state[entry] = park_state
                entry_barrier[entry] = 1 if barrier_open else 0
            elif self.entry_valid[entry]:
                if inval_valid:
                    entry_barrier[entry] = 1
                state = self.entry_state[entry]
                if state == self.WAIT_WALKER:
                    if wait_start and (self.wait_pick[entry] or follower_start[entry]):
                        entry_state[entry] = self.WAIT_ON_WALKER
                elif state == self.WAIT_ON_WALKER:
                    if wake[entry]:
                        entry_state[entry] = self.READY
                elif state == self.READY:
                    if issued[entry]:
                        entry_valid[entry] = 0
                        entry_barrier[entry] = 0
                else:
                    entry_valid[entry] = 0
                    entry_barrier[entry] = 0
            if allocate[entry]:
                entry_walker[entry] = park_walker
                entry_leader[entry] = 0 if leader_waiting else 1
                entry_leader_index[entry] = park_leader_index
                entry_function[entry] = place_function
                entry_page[entry] = place_page
            elif wait_start and waiting[entry] and (self.wait_pick[entry] or follower_start[entry]):
                entry_walker[entry] = lowest_idle
            # every invalidation turns key-only entries into IOTLB misses
            if allocate[entry]:
                entry_key_only[entry] = 0 if inval_valid else self.place_key_only
            elif inval_valid:
                entry_key_only[entry] = 0
        self.set(entry_valid=entry_valid, entry_state=entry_state, entry_barrier=entry_barrier, entry_walker=entry_walker,
                 entry_leader=entry_leader, entry_leader_index=entry_leader_index, entry_key_only=entry_key_only,
                 entry_function=entry_function, entry_page=entry_page, loading_leader=loading_leader)

        # wake and oldest-ready pick; the grant only sets replay_valid
        pick_onehot = [1 if self.pick == entry else 0 for entry in range(depth)]
        candidate = [1 if (ready_left[entry] and not pick_onehot[entry]) or wake[entry] else 0 for entry in range(depth)]
        fresh = [entry for entry in range(depth) if candidate[entry]
                 and not any(candidate[other] and self.older(other, entry) for other in range(depth))]
        if self.pick is not None:
            pick_blocked = any(candidate[other] and not self.older(self.pick, other) and other != self.pick
                               for other in range(depth))
        else:
            pick_blocked = False
        pick_hold = self.pick is not None and not pick_blocked and not issued[self.pick]
        next_pick = self.pick if pick_hold else (fresh[0] if fresh else None)
        granted = 1 if replay_grant and self.available else 0
        if not rst_n:
            self.set(pick=None, available=0, replay_valid=0)
        else:
            self.set(pick=next_pick, available=1 if next_pick is not None and not granted else 0, replay_valid=granted)
        if pick_hold:
            self.set(pick_index=self.pick_index)
        else:
            index = 0
            for entry in fresh:
                index |= entry
            self.set(pick_index=index)
        self.set(issued_pick=self.pick)

        pick_walker = self.entry_walker[self.pick] if self.pick is not None else 0

        # payload
        macro_write = self.place_valid and self.free_index < PAYLOAD_MACRO_ENTRIES
        load_port = not self.available
        read_enable = self.available or frame_read_valid
        read_address = (frame_read_entry if load_port else self.pick_index) & 0x1F
        frame_read_accept = 1 if frame_read_valid and load_port else 0
        self.banks.access(read_enable, read_address, macro_write, self.free_index & 0x1F, place_payload)
        if depth > PAYLOAD_MACRO_ENTRIES:
            payload = list(self.flop_payload)
            for entry in range(depth - PAYLOAD_MACRO_ENTRIES):
                if self.free_index == PAYLOAD_MACRO_ENTRIES + entry and rst_n:
                    payload[entry] = place_payload
            self.set(flop_payload=payload)
            flop_request = 0
            flop_frame_word = 0
            for entry in range(depth - PAYLOAD_MACRO_ENTRIES):
                if self.pick == PAYLOAD_MACRO_ENTRIES + entry:
                    flop_request |= field(self.flop_payload[entry], 0, REQUEST_W)
                if frame_read_entry == PAYLOAD_MACRO_ENTRIES + entry:
                    flop_frame_word |= self.flop_payload[entry]
            if self.available:
                self.set(replay_flop_request=flop_request)
            if frame_read_accept:
                self.set(frame_flop_word=flop_frame_word)

        if self.available:
            frame, protection, key, fault = results[pick_walker]
            self.set(replay_from_flops=1 if self.pick_index >= PAYLOAD_MACRO_ENTRIES else 0, replay_frame=frame,
                     replay_protection=protection, replay_key=key, replay_fault=fault)

        if not rst_n:
            self.set(frame_response_valid=0)
        else:
            self.set(frame_response_valid=frame_read_accept)
        if frame_read_accept:
            self.set(frame_response_walker=frame_read_walker,
                     frame_from_flops=1 if frame_read_entry >= PAYLOAD_MACRO_ENTRIES else 0)

        if not rst_n:
            self.set(barrier_window=0)
        elif inval_valid:
            self.set(barrier_window=9)
        elif self.barrier_window != 0:
            self.set(barrier_window=self.barrier_window - 1)
        outputs["frame_read_accept"] = frame_read_accept
        return outputs

    def commit(self):
        Unit.commit(self)
        self.banks.commit()


class WalkerUnit(Unit):
    (IDLE, FRAME_REQUEST, FRAME_WAIT, CONTEXT_REQUEST, CONTEXT_WAIT, PROBE_REQUEST, PROBE_WAIT, READ_REQUEST, READ_WAIT,
     FILL_REQUEST, KEY_REQUEST, KEY_WAIT, DONE) = range(13)

    def __init__(self):
        self.state = self.IDLE
        self.returned = 0
        self.marked = 0
        self.frame_valid = 0
        self.notice_seen = 0
        self.tlb_fill_pending = 0
        self.key_fill_pending = 0
        self.key_only = 0
        self.function_number = 0
        self.page = 0
        self.frame = 0
        self.protection = 0
        self.entry = 0
        self.fault = 0
        self.level = 0
        self.table_type = 0
        self.context_origin = 0
        self.origin = 0
        self.key = 0
        self.next = {}

    @property
    def idle(self):
        return 1 if self.state == self.IDLE else 0

    @property
    def done(self):
        return 1 if self.state == self.DONE else 0

    @property
    def loading(self):
        return 1 if self.state in (self.FRAME_REQUEST, self.FRAME_WAIT) else 0

    def join_match(self, park_function, park_page):
        return 1 if not self.idle and not self.loading and not self.marked and self.function_number == park_function and self.page == park_page else 0

    def marking(self, inval):
        inval_valid, scope, function, page = inval
        if not inval_valid or self.idle or self.loading:
            return 0
        if scope == SCOPE_PAGE:
            return 1 if self.function_number == function and self.page == page else 0
        if scope == SCOPE_FUNCTION:
            return 1 if self.function_number == function else 0
        return 1

    def notice_hit(self, notice):
        valid, frame, _ = notice
        return 1 if valid and self.frame_valid and self.frame == frame else 0

    def returning(self, context_response, context_data, read_response, read_data, read_error):
        if self.state == self.CONTEXT_WAIT and context_response:
            reach = {0: 19, 1: 30, 2: 41}.get(field(context_data, 1, 2))
            range_fault = reach is not None and (self.page >> reach) != 0
            return 1 if not field(context_data, 0, 1) or range_fault else 0
        if self.state == self.READ_WAIT and read_response:
            large = self.level == 1 and field(read_data, 1, 1)
            return 1 if read_error or not field(read_data, 0, 1) or large else 0
        if self.state == self.KEY_WAIT and read_response:
            return 1
        return 0

    def result_key(self, notice):
        return notice[2] if self.notice_hit(notice) else self.key

    def table_index(self):
        page = self.page
        return {4: field(page, 41, 11), 3: field(page, 30, 11), 2: field(page, 19, 11), 1: field(page, 8, 11)}.get(
            self.level, field(page, 0, 8))

    def top_probe(self):
        return {0: 1, 1: 2}.get(self.table_type, 3)

    def requests(self):
        state = self.state
        return {
            "frame": 1 if state == self.FRAME_REQUEST else 0,
            "context": 1 if state == self.CONTEXT_REQUEST else 0,
            "cache": 1 if state == self.PROBE_REQUEST or (state == self.FILL_REQUEST and not self.marked) else 0,
            "cache_fill": 1 if state == self.FILL_REQUEST else 0,
            "cache_level": (self.level - 1) & 3,
            "cache_frame": self.origin,
            "read": 1 if state in (self.READ_REQUEST, self.KEY_REQUEST) else 0,
            "read_key": 1 if state in (self.KEY_REQUEST, self.KEY_WAIT) else 0,
            "read_frame": self.frame if state in (self.KEY_REQUEST, self.KEY_WAIT) else self.origin,
            "read_index": self.table_index(),
            "tlb_fill": 1 if self.done and self.tlb_fill_pending and not self.marked else 0,
            "key_fill": 1 if self.done and self.key_fill_pending and not self.marked else 0,
        }

    def step(self, rst_n, start, start_values, release, inval, notice, events):
        marking = self.marking(inval)
        marked_now = self.marked or marking
        notice_hit = self.notice_hit(notice)
        state = self.state
        page = self.page

        context_data = events["context_data"]
        context_valid = field(context_data, 0, 1)
        context_type = field(context_data, 1, 2)
        reach = {0: 19, 1: 30, 2: 41}.get(context_type)
        range_fault = reach is not None and (page >> reach) != 0
        read_data = events["read_data"]
        read_error = events["read_error"]
        key_record = field(read_data, 32, 32) if self.frame & 1 else field(read_data, 0, 32)
        fetched_key = field(key_record, 4, 4) << 3 | field(key_record, 3, 1) << 2 | field(key_record, 8, 1) << 1 | field(key_record, 16, 1)

        if not rst_n:
            self.set(state=self.IDLE, returned=0, marked=0, frame_valid=0, notice_seen=0, tlb_fill_pending=0,
                     key_fill_pending=0)
        else:
            self.set(returned=0)
            if marking:
                self.set(marked=1)
            if notice_hit:
                self.set(notice_seen=1)
            if events["tlb_fill_accept"] or marking:
                self.set(tlb_fill_pending=0)
            if events["key_fill_accept"] or marking:
                self.set(key_fill_pending=0)
            if state == self.IDLE:
                if start:
                    key_only, frame_known = start_values["key_only"], start_values["frame_known"]
                    self.set(marked=0, notice_seen=0, frame_valid=1 if key_only and frame_known else 0)
                    if not frame_known:
                        self.set(state=self.FRAME_REQUEST)
                    elif key_only:
                        self.set(state=self.KEY_REQUEST)
                    else:
                        self.set(state=self.CONTEXT_REQUEST)
            elif state == self.FRAME_REQUEST:
                if events["frame_accept"]:
                    self.set(state=self.FRAME_WAIT)
            elif state == self.FRAME_WAIT:
                if events["frame_response"]:
                    load_key_only = 1 if self.key_only and not inval[0] else 0
                    self.set(frame_valid=load_key_only, state=self.KEY_REQUEST if load_key_only else self.CONTEXT_REQUEST)
            elif state == self.CONTEXT_REQUEST:
                if events["context_accept"]:
                    self.set(state=self.CONTEXT_WAIT)
            elif state == self.CONTEXT_WAIT:
                if events["context_response"]:
                    if not context_valid or range_fault:
                        self.set(state=self.DONE, returned=1)
                    else:
                        self.set(state=self.PROBE_REQUEST)
            elif state == self.PROBE_REQUEST:
                if events["cache_accept"]:
                    self.set(state=self.PROBE_WAIT)
            elif state == self.PROBE_WAIT:
                if events["cache_response"]:
                    if events["cache_hit"] or self.level == self.top_probe():
                        self.set(state=self.READ_REQUEST)
                    else:
                        self.set(state=self.PROBE_REQUEST)
            elif state == self.READ_REQUEST:
                if events["read_accept"]:
                    self.set(state=self.READ_WAIT)
            elif state == self.READ_WAIT:
                if events["read_response"]:
                    if read_error or not field(read_data, 0, 1):
                        self.set(state=self.DONE, returned=1)
                    elif self.level == 1 and field(read_data, 1, 1):
                        self.set(state=self.DONE, returned=1)
                    elif self.level == 0:
                        self.set(frame_valid=1, state=self.KEY_REQUEST)
                    elif self.level <= 3 and not marked_now:
                        self.set(state=self.FILL_REQUEST)
                    else:
                        self.set(state=self.READ_REQUEST)
            elif state == self.FILL_REQUEST:
                if events["cache_accept"] or self.marked:
                    self.set(state=self.READ_REQUEST)
            elif state == self.KEY_REQUEST:
                if events["read_accept"]:
                    self.set(state=self.KEY_WAIT)
            elif state == self.KEY_WAIT:
                if events["read_response"]:
                    self.set(state=self.DONE, returned=1)
                    if not read_error:
                        self.set(tlb_fill_pending=1 if not self.key_only and not marked_now else 0,
                                 key_fill_pending=0 if marked_now else 1)
            elif state == self.DONE:
                if release:
                    self.set(state=self.IDLE, marked=0, frame_valid=0, tlb_fill_pending=0, key_fill_pending=0)

        # walk data
        if state == self.IDLE:
            if start:
                self.set(key_only=start_values["key_only"], function_number=start_values["function"],
                         page=start_values["page"], frame=start_values["frame"], protection=start_values["protection"],
                         entry=start_values["entry"], fault=FAULT_NONE, level=1)
        elif state == self.FRAME_WAIT:
            if events["frame_response"]:
                self.set(function_number=events["frame_response_function"], page=events["frame_response_page"],
                         frame=events["frame_response_frame"], protection=events["frame_response_protection"])
        elif state == self.CONTEXT_WAIT:
            if events["context_response"]:
                self.set(table_type=context_type, context_origin=field(context_data, 3, FRAME_W))
                if not context_valid:
                    self.set(fault=FAULT_CONTEXT_INVALID)
                elif range_fault:
                    self.set(fault=FAULT_ADDRESS_RANGE)
        elif state == self.PROBE_WAIT:
            if events["cache_response"]:
                if events["cache_hit"]:
                    self.set(origin=events["cache_response_frame"], level=(self.level - 1) & 7)
                elif self.level == self.top_probe():
                    self.set(origin=self.context_origin, level=(self.table_type + 1) & 7)
                else:
                    self.set(level=(self.level + 1) & 7)
        elif state == self.READ_WAIT:
            if events["read_response"]:
                if read_error:
                    self.set(fault=FAULT_BUS_ERROR)
                elif not field(read_data, 0, 1):
                    self.set(fault=FAULT_ENTRY_INVALID)
                elif self.level == 1 and field(read_data, 1, 1):
                    self.set(fault=FAULT_LARGE_FRAME)
                elif self.level == 0:
                    self.set(frame=field(read_data, 12, FRAME_W), protection=field(read_data, 1, 1))
                else:
                    self.set(origin=field(read_data, 12, FRAME_W))
                    if self.level > 3 or marked_now:
                        self.set(level=(self.level - 1) & 7)
        elif state == self.FILL_REQUEST:
            if events["cache_accept"] or self.marked:
                self.set(level=(self.level - 1) & 7)
        elif state == self.KEY_WAIT:
            if events["read_response"]:
                if read_error:
                    self.set(fault=FAULT_BUS_ERROR)
                elif not self.notice_seen:
                    self.set(key=fetched_key)
        if notice_hit:
            self.set(key=notice[2])
        # a loading walker is never marked, so an invalidation turns its key-only walk into a full walk
        if self.loading and inval[0]:
            self.set(key_only=0)


class Walkers(Unit):

    def __init__(self):
        self.walkers = [WalkerUnit() for _ in range(WALKERS)]
        self.context_arbiter = RoundRobin()
        self.cache_arbiter = RoundRobin()
        self.tlb_fill_arbiter = RoundRobin()
        self.key_fill_arbiter = RoundRobin()
        self.context_response = [0] * WALKERS
        self.context_data = 0
        self.ctx_read_valid = 0
        self.ctx_read_walker = 0
        self.ctx_read_function = 0
        self.cache_valid = 0
        self.cache_walker = 0
        self.cache_fill = 0
        self.cache_level = 0
        self.tlb_select_valid = 0
        self.tlb_select_walker = 0
        self.key_select_valid = 0
        self.key_select_walker = 0
        self.tlb_fill_valid = 0
        self.tlb_fill_walker = 0
        self.tlb_fill_function = 0
        self.tlb_fill_page = 0
        self.tlb_fill_frame = 0
        self.tlb_fill_protection = 0
        self.key_fill_valid = 0
        self.key_fill_walker = 0
        self.key_fill_frame = 0
        self.key_fill_key = 0
        self.inval_busy = 0
        self.next = {}

    def results(self, notice):
        return [(walker.frame, walker.protection, walker.result_key(notice), walker.fault) for walker in self.walkers]

    def view(self, check_function, check_page, returning):
        walkers = self.walkers
        return ([walker.idle for walker in walkers], [walker.done for walker in walkers], returning,
                [walker.marked for walker in walkers], [walker.join_match(check_function, check_page) for walker in walkers],
                [walker.returned for walker in walkers])

    def frame_request(self):
        requests = [walker.requests()["frame"] for walker in self.walkers]
        index = lowest(requests)
        if index is None:
            return 0, self.walkers[0].entry, 0
        return 1, self.walkers[index].entry, index

    def cache_request(self):
        index = self.cache_walker
        walker = self.walkers[index]
        return {"valid": self.cache_valid, "fill": self.cache_fill, "level": self.cache_level,
                "function": walker.function_number, "prefix": walker.page >> 8,
                "frame": walker.requests()["cache_frame"], "walker": index}

    def read_requests(self):
        return [walker.requests() for walker in self.walkers]

    def step(self, rst_n, start, frame_events, ctx_ready, ctx_response, cache_response,
             read_accept, read_response, tlb_fill_ready, key_fill_ready, notice, inval, pending_barrier, cache_clearing):
        (frame_accept, frame_response_valid, frame_response_walker, frame_response_frame, frame_response_protection,
         frame_response_function, frame_response_page, frame_walker) = frame_events
        requests = [walker.requests() for walker in self.walkers]
        start_now = start["start_valid"]
        start_walker = start["start_walker"]
        start_values = start["start_values"]

        tlb_fill_load = not self.tlb_select_valid
        key_fill_load = not self.key_select_valid
        tlb_select_move = self.tlb_select_valid and not self.tlb_fill_valid
        key_select_move = self.key_select_valid and not self.key_fill_valid
        tlb_grant_valid, tlb_grant_index = self.tlb_fill_arbiter.grant([request["tlb_fill"] for request in requests])
        key_grant_valid, key_grant_index = self.key_fill_arbiter.grant([request["key_fill"] for request in requests])
        context_load = not self.ctx_read_valid
        context_valid, context_index = self.context_arbiter.grant([request["context"] for request in requests])
        cache_valid, cache_index = self.cache_arbiter.grant([request["cache"] for request in requests])

        fill_held = [1 if (self.tlb_select_valid and self.tlb_select_walker == index)
                     or (self.tlb_fill_valid and self.tlb_fill_walker == index)
                     or (self.key_select_valid and self.key_select_walker == index)
                     or (self.key_fill_valid and self.key_fill_walker == index) else 0 for index in range(WALKERS)]
        marking = [walker.marking(inval) for walker in self.walkers]
        notice_hits = [walker.notice_hit(notice) for walker in self.walkers]
        results = self.results(notice)

        ctx_resp_valid, ctx_resp_walker, ctx_resp_data = ctx_response
        cache_response_valid, cache_response_walker, cache_response_hit, cache_response_frame = cache_response
        read_response_valid, read_response_walker, read_response_data, read_response_error = read_response

        for index, walker in enumerate(self.walkers):
            release = (walker.done and not start["hold"][index] and not requests[index]["tlb_fill"] and not requests[index]["key_fill"] and not fill_held[index])
            # a walker leaves CONTEXT_REQUEST only when its read is loaded into the request register
            events = {
                "frame_accept": frame_accept and frame_walker == index,
                "frame_response": frame_response_valid and frame_response_walker == index,
                "frame_response_frame": frame_response_frame,
                "frame_response_protection": frame_response_protection,
                "frame_response_function": frame_response_function,
                "frame_response_page": frame_response_page,
                "context_accept": 1 if context_load and context_valid and context_index == index else 0,
                "context_response": self.context_response[index],
                "context_data": self.context_data,
                "cache_accept": 1 if cache_valid and cache_index == index else 0,
                "cache_response": cache_response_valid and cache_response_walker == index,
                "cache_hit": cache_response_hit,
                "cache_response_frame": cache_response_frame,
                "read_accept": read_accept[index],
                "read_response": read_response_valid and read_response_walker == index,
                "read_data": read_response_data,
                "read_error": read_response_error,
                "tlb_fill_accept": 1 if tlb_fill_load and tlb_grant_valid and tlb_grant_index == index else 0,
                "key_fill_accept": 1 if key_fill_load and key_grant_valid and key_grant_index == index else 0,
            }
            walker.begin()
            walker.step(rst_n, 1 if start_now and start_walker == index else 0, start_values, release, inval, notice, events)

        # context responses are registered and decoded by walker before use
        self.set(context_response=[1 if rst_n and ctx_resp_valid and ctx_resp_walker == index else 0
                                   for index in range(WALKERS)])
        if ctx_resp_valid:
            self.set(context_data=ctx_resp_data)

        self.context_arbiter.begin()
        self.context_arbiter.step(rst_n, [request["context"] for request in requests], context_load)
        if not rst_n:
            self.set(ctx_read_valid=0)
        elif context_load:
            self.set(ctx_read_valid=context_valid)
        elif ctx_ready:
            self.set(ctx_read_valid=0)
        if context_load and context_valid:
            self.set(ctx_read_walker=context_index, ctx_read_function=self.walkers[context_index].function_number)

        self.cache_arbiter.begin()
        self.cache_arbiter.step(rst_n, [request["cache"] for request in requests], 1)
        self.set(cache_valid=cache_valid if rst_n else 0)
        if cache_valid:
            self.set(cache_walker=cache_index, cache_fill=requests[cache_index]["cache_fill"],
                     cache_level=requests[cache_index]["cache_level"])

        self.tlb_fill_arbiter.begin()
        self.tlb_fill_arbiter.step(rst_n, [request["tlb_fill"] for request in requests], tlb_fill_load)
        if not rst_n:
            self.set(tlb_select_valid=0, tlb_fill_valid=0)
        else:
            if tlb_fill_load:
                self.set(tlb_select_valid=tlb_grant_valid)
            elif tlb_select_move:
                self.set(tlb_select_valid=0)
            if tlb_select_move:
                selected = self.tlb_select_walker
                self.set(tlb_fill_valid=0 if self.walkers[selected].marked or marking[selected] else 1)
            elif tlb_fill_ready or marking[self.tlb_fill_walker]:
                self.set(tlb_fill_valid=0)
        if tlb_fill_load and tlb_grant_valid:
            self.set(tlb_select_walker=tlb_grant_index)
        if tlb_select_move:
            selected = self.tlb_select_walker
            walker = self.walkers[selected]
            self.set(tlb_fill_walker=selected, tlb_fill_function=walker.function_number, tlb_fill_page=walker.page,
                     tlb_fill_frame=results[selected][0], tlb_fill_protection=results[selected][1])

        self.key_fill_arbiter.begin()
        self.key_fill_arbiter.step(rst_n, [request["key_fill"] for request in requests], key_fill_load)
        if not rst_n:
            self.set(key_select_valid=0, key_fill_valid=0)
        else:
            if key_fill_load:
                self.set(key_select_valid=key_grant_valid)
            elif key_select_move:
                self.set(key_select_valid=0)
            if key_select_move:
                selected = self.key_select_walker
                self.set(key_fill_valid=0 if self.walkers[selected].marked or marking[selected] else 1)
            elif key_fill_ready or marking[self.key_fill_walker]:
                self.set(key_fill_valid=0)
        if key_fill_load and key_grant_valid:
            self.set(key_select_walker=key_grant_index)
        if key_select_move:
            selected = self.key_select_walker
            self.set(key_fill_walker=selected, key_fill_frame=results[selected][0], key_fill_key=results[selected][2])
        elif notice_hits[self.key_fill_walker]:
            self.set(key_fill_key=notice[2])

        if not rst_n:
            self.set(inval_busy=0)
        else:
            marked_busy = any(walker.marked and not walker.idle for walker in self.walkers)
            self.set(inval_busy=1 if inval[0] or marked_busy or cache_clearing or pending_barrier else 0)

    def commit(self):
        Unit.commit(self)
        for unit in self.walkers + [self.context_arbiter, self.cache_arbiter, self.tlb_fill_arbiter, self.key_fill_arbiter]:
            unit.commit()


class WalkCache(Unit):

    def __init__(self):
        self.tags = [Macro(SETS) for _ in range(2)]
        self.entries = [Macro(SETS) for _ in range(2)]
        self.access_valid = 0
        self.access_fill = 0
        self.access_level = 0
        self.access_function = 0
        self.access_prefix = 0
        self.access_frame = 0
        self.access_walker = 0
        self.fill_way = 0
        self.clearing = 1
        self.clear_set = 0
        self.sweep_done = 0
        self.compare_valid = 0
        self.compare_forced_miss = 0
        self.compare_walker = 0
        self.compare_tag = 0
        self.response_valid = 0
        self.response_walker = 0
        self.response_hit = 0
        self.response_frame = 0
        self.next = {}

    def step(self, rst_n, request, inval_valid):
        if not rst_n:
            self.set(access_valid=0)
        else:
            self.set(access_valid=request["valid"])
        if request["valid"]:
            self.set(access_fill=request["fill"], access_level=request["level"], access_function=request["function"],
                     access_prefix=request["prefix"], access_frame=request["frame"], access_walker=request["walker"])

        prefix = self.access_prefix
        function = self.access_function
        if self.access_level == 0:
            tag_prefix = prefix
            index = (field(prefix, 0, 8) ^ function) & 0xFF
        elif self.access_level == 1:
            tag_prefix = (prefix >> 11) << 11
            index = (field(prefix, 11, 8) ^ function) & 0xFF
        else:
            tag_prefix = (prefix >> 22) << 22
            index = (field(prefix, 22, 8) ^ function) & 0xFF
        access_tag = tag_prefix << 11 | function << 3 | self.access_level << 1 | 1

        probe_read = self.access_valid and not self.access_fill and not self.clearing
        fill_write = self.access_valid and self.access_fill and not self.clearing
        tag_enable = [0, 0]
        tag_write = [0, 0]
        entry_enable = [0, 0]
        entry_write = [0, 0]
        tag_write_data = 0
        macro_set = index
        if self.clearing:
            tag_enable = [1, 1]
            tag_write = [1, 1]
            macro_set = self.clear_set
        elif fill_write:
            tag_enable[self.fill_way] = 1
            tag_write[self.fill_way] = 1
            entry_enable[self.fill_way] = 1
            entry_write[self.fill_way] = 1
            tag_write_data = access_tag
        elif probe_read:
            tag_enable = [1, 1]
            entry_enable = [1, 1]
        way_hit = [1 if field(self.tags[way].read_data, 0, 55) == self.compare_tag else 0 for way in range(2)]
        entry_reads = [self.entries[way].read_data for way in range(2)]
        for way in range(2):
            self.tags[way].access(tag_enable[way], tag_write[way], macro_set, tag_write_data)
            self.entries[way].access(entry_enable[way], entry_write[way], macro_set, self.access_frame)

        if not rst_n:
            self.set(fill_way=0)
        elif fill_write:
            self.set(fill_way=1 - self.fill_way)

        if not rst_n:
            self.set(clearing=1, clear_set=0, sweep_done=0)
        elif inval_valid:
            self.set(clearing=1, clear_set=0)
        elif self.clearing:
            self.set(clear_set=(self.clear_set + 1) & 0xFF)
            if self.clear_set == 0xFF:
                self.set(clearing=0, sweep_done=1)

        if not rst_n:
            self.set(compare_valid=0)
        else:
            self.set(compare_valid=1 if self.access_valid and not self.access_fill else 0)
        if self.access_valid and not self.access_fill:
            self.set(compare_forced_miss=self.clearing, compare_walker=self.access_walker, compare_tag=access_tag)
        if not rst_n:
            self.set(response_valid=0)
        else:
            self.set(response_valid=self.compare_valid)
        if self.compare_valid:
            self.set(response_walker=self.compare_walker,
                     response_hit=1 if not self.compare_forced_miss and any(way_hit) else 0,
                     response_frame=field(entry_reads[0] if way_hit[0] else entry_reads[1], 0, FRAME_W))

    def commit(self):
        Unit.commit(self)
        for macro in self.tags + self.entries:
            macro.commit()


class AxiMaster(Unit):

    def __init__(self):
        self.read_arbiter = RoundRobin()
        self.select_valid = 0
        self.select_walker = 0
        self.stage_valid = 0
        self.stage_walker = 0
        self.stage_word = 0
        self.arvalid = 0
        self.araddr = 0
        self.arid = 0
        self.ar_skid_valid = 0
        self.ar_skid_address = 0
        self.ar_skid_walker = 0
        self.rready = 0
        self.capture_valid = 0
        self.capture_id = 0
        self.capture_data = 0
        self.capture_error = 0
        self.read_response_valid = 0
        self.read_response_walker = 0
        self.read_response_data = 0
        self.read_response_error = 0
        self.awvalid = 0
        self.awaddr = 0
        self.aw_skid_valid = 0
        self.aw_skid_address = 0
        self.wvalid = 0
        self.wdata = 0
        self.wstrb = 0
        self.w_skid_valid = 0
        self.w_skid_data = 0
        self.w_skid_strobe = 0
        self.bready = 0
        self.response_seen = 0
        self.writes_outstanding = 0
        self.next = {}

    def read_accept(self, requests):
        stage_move = self.stage_valid and not self.ar_skid_valid
        stage_load = (not self.stage_valid) or stage_move
        select_load = (not self.select_valid) or stage_load
        valid, index = self.read_arbiter.grant([request["read"] for request in requests])
        accept = [0] * WALKERS
        if select_load and valid:
            accept[index] = 1
        return accept

    def write_take(self, write_valid):
        return 1 if write_valid and not self.aw_skid_valid and not self.w_skid_valid and self.writes_outstanding != 0xFF else 0

    def step(self, rst_n, key_base, requests, write, inputs):
        write_valid, write_address, write_data, write_strobe = write
        stage_move = self.stage_valid and not self.ar_skid_valid
        stage_load = (not self.stage_valid) or stage_move
        select_move = self.select_valid and stage_load
        select_load = (not self.select_valid) or select_move
        grant_valid, grant_index = self.read_arbiter.grant([request["read"] for request in requests])
        self.read_arbiter.begin()
        self.read_arbiter.step(rst_n, [request["read"] for request in requests], select_load)
        if not rst_n:
            self.set(select_valid=0, stage_valid=0)
        else:
            if select_load:
                self.set(select_valid=grant_valid)
            if stage_load:
                self.set(stage_valid=1 if select_move else 0)
        if select_load and grant_valid:
            self.set(select_walker=grant_index)

        # the walker holds its read fields until the data returns
        request = requests[self.select_walker]
        if request["read_key"]:
            word = (key_base >> 3) + (request["read_frame"] >> 1)
        else:
            word = (request["read_frame"] << 9) + request["read_index"]
        if select_move:
            self.set(stage_walker=self.select_walker, stage_word=word & mask(43))
        stage_address = self.stage_word << 3

        ar_free = (not self.arvalid) or inputs["axi_arready"]
        if not rst_n:
            self.set(arvalid=0, ar_skid_valid=0)
        elif ar_free:
            self.set(arvalid=1 if self.ar_skid_valid or stage_move else 0, ar_skid_valid=0)
        elif stage_move:
            self.set(ar_skid_valid=1)
        if ar_free:
            if self.ar_skid_valid:
                self.set(araddr=self.ar_skid_address, arid=self.ar_skid_walker)
            elif stage_move:
                self.set(araddr=stage_address, arid=self.stage_walker)
        elif stage_move:
            self.set(ar_skid_address=stage_address, ar_skid_walker=self.stage_walker)

        if not rst_n:
            self.set(rready=0, capture_valid=0, read_response_valid=0)
        else:
            self.set(rready=1, capture_valid=1 if inputs["axi_rvalid"] and self.rready else 0,
                     read_response_valid=1 if self.capture_valid and self.capture_id < WALKERS else 0)
        if inputs["axi_rvalid"]:
            self.set(capture_id=inputs["axi_rid"] & 0xF, capture_data=inputs["axi_rdata"],
                     capture_error=inputs["axi_rresp"] >> 1 & 1)
        if self.capture_valid:
            self.set(read_response_walker=self.capture_id & 7, read_response_data=self.capture_data,
                     read_response_error=self.capture_error)

        write_take = self.write_take(write_valid)
        aw_free = (not self.awvalid) or inputs["axi_awready"]
        w_free = (not self.wvalid) or inputs["axi_wready"]
        if not rst_n:
            self.set(awvalid=0, aw_skid_valid=0)
        elif aw_free:
            self.set(awvalid=1 if self.aw_skid_valid or write_take else 0, aw_skid_valid=0)
        elif write_take:
            self.set(aw_skid_valid=1)
        if aw_free:
            if self.aw_skid_valid:
                self.set(awaddr=self.aw_skid_address)
            elif write_take:
                self.set(awaddr=write_address)
        elif write_take:
            self.set(aw_skid_address=write_address)
        if not rst_n:
            self.set(wvalid=0, w_skid_valid=0)
        elif w_free:
            self.set(wvalid=1 if self.w_skid_valid or write_take else 0, w_skid_valid=0)
        elif write_take:
            self.set(w_skid_valid=1)
        if w_free:
            if self.w_skid_valid:
                self.set(wdata=self.w_skid_data, wstrb=self.w_skid_strobe)
            elif write_take:
                self.set(wdata=write_data, wstrb=write_strobe)
        elif write_take:
            self.set(w_skid_data=write_data, w_skid_strobe=write_strobe)

        if not rst_n:
            self.set(bready=0, response_seen=0, writes_outstanding=0)
        else:
            self.set(bready=1, response_seen=1 if inputs["axi_bvalid"] and self.bready else 0,
                     writes_outstanding=(self.writes_outstanding + write_take - self.response_seen) & 0xFF)
        return write_take

    def commit(self):
        Unit.commit(self)
        self.read_arbiter.commit()


class KeyWriteBack(Unit):

    def __init__(self):
        self.queue_word = [0] * WB_ENTRIES
        self.queue_upper = [0] * WB_ENTRIES
        self.queue_write = [0] * WB_ENTRIES
        self.head = 0
        self.tail = 0
        self.count = 0
        self.wb_free_count = WB_ENTRIES
        self.next = {}

    def write_request(self):
        upper = self.queue_upper[self.head]
        change = self.queue_write[self.head]
        strobe = 1 << (5 if upper else 1)
        if change:
            strobe |= 1 << (6 if upper else 2)
        data = 0
        for lane in range(8):
            if strobe >> lane & 1:
                data |= 1 << 8 * lane
        return (1 if self.count else 0), self.queue_word[self.head] << 3, data, strobe

    def step(self, rst_n, key_base, wb_valid, wb_frame, wb_write, write_take):
        enqueue = wb_valid and self.count != WB_ENTRIES
        count_next = (self.count + (1 if enqueue else 0) - write_take) & 0xF
        record_word = ((key_base >> 3) + (wb_frame >> 1)) & mask(43)
        if enqueue:
            words = list(self.queue_word)
            upper = list(self.queue_upper)
            writes = list(self.queue_write)
            words[self.tail] = record_word
            upper[self.tail] = wb_frame & 1
            writes[self.tail] = wb_write
            self.set(queue_word=words, queue_upper=upper, queue_write=writes)
        if not rst_n:
            self.set(head=0, tail=0, count=0, wb_free_count=WB_ENTRIES)
            return
        if enqueue:
            self.set(tail=(self.tail + 1) % WB_ENTRIES)
        if write_take:
            self.set(head=(self.head + 1) % WB_ENTRIES)
        self.set(count=count_next, wb_free_count=(WB_ENTRIES - count_next) & 0xF)


def out_entry(request, frame):
    fields = request_fields(request)
    return (fields["address"] & 0xFFF | frame << 12 | fields["function"] << 46 | fields["tag"] << 54
            | fields["length"] << 64 | fields["write"] << 74 | fields["attributes"] << 75)


def completion_entry(request, fault):
    fields = request_fields(request)
    return fields["function"] | fields["tag"] << 8 | fault << 18 | fields["write"] << 22


class Core:

    def __init__(self, pending_depth=32):
        self.regs_apb = RegistersApb()
        self.regs = RegistersCore()
        self.req_in = RequestInput()
        self.ctx = ContextTable()
        self.tlb = Tlb()
        self.key_cache = KeyCache()
        self.out_fifo = OutputFifo()
        self.cpl_fifo = OutputFifo()
        self.kcn = Notices()
        self.command = Command()
        self.pending = Pending(pending_depth)
        self.walkers = Walkers()
        self.walk_cache = WalkCache()
        self.axi = AxiMaster()
        self.key_wb = KeyWriteBack()
        self.core_units = [self.regs, self.req_in, self.ctx, self.tlb, self.key_cache, self.out_fifo, self.cpl_fifo,
                           self.kcn, self.command, self.pending, self.walkers, self.walk_cache, self.axi, self.key_wb]
        self.core_reset = [0, 0]
        self.apb_reset = [0, 0]
        self.inputs = {}
        self.apb_inputs = {}

    # asynchronous reset assertion
    def drive(self, inputs):
        self.inputs = inputs
        if not inputs["core_rst_n"]:
            self.core_reset = [0, 0]

    def drive_apb(self, inputs):
        self.apb_inputs = {name: inputs[name] for name in inputs if name.startswith("apb_")}
        if not inputs["apb_presetn"]:
            self.apb_reset = [0, 0]

    def outputs(self):
        core_on = self.core_reset[1]
        apb_on = self.apb_reset[1]
        axi = self.axi
        return {
            "req_ready": self.req_in.req_ready & core_on,
            "cpl_valid": self.cpl_fifo.valid & core_on,
            "cpl_data": self.cpl_fifo.data,
            "out_valid": self.out_fifo.valid & core_on,
            "out_data": self.out_fifo.data,
            "kcn_ready": self.kcn.kcn_ready & core_on,
            "axi_arvalid": axi.arvalid & core_on,
            "axi_araddr": axi.araddr,
            "axi_arid": axi.arid,
            "axi_arlen": 0,
            "axi_arsize": 3,
            "axi_arburst": 1,
            "axi_rready": axi.rready & core_on,
            "axi_awvalid": axi.awvalid & core_on,
            "axi_awaddr": axi.awaddr,
            "axi_awid": 0,
            "axi_awlen": 0,
            "axi_awsize": 3,
            "axi_awburst": 1,
            "axi_wvalid": axi.wvalid & core_on,
            "axi_wdata": axi.wdata,
            "axi_wstrb": axi.wstrb,
            "axi_wlast": 1,
            "axi_bready": axi.bready & core_on,
            "apb_prdata": self.regs_apb.prdata,
            "apb_pready": self.regs_apb.pready & apb_on,
            "apb_pslverr": self.regs_apb.pslverr,
            "scan_out": 0,
        }

    def apb_edge(self):
        rst_n = self.apb_reset[1]
        self.regs_apb.begin()
        self.regs_apb.step(rst_n, self.apb_inputs, self)
        self.regs_apb.commit()
        presetn = self.apb_inputs["apb_presetn"]
        self.apb_reset = [1, self.apb_reset[0]] if presetn else [0, 0]

    def core_edge(self):
        inputs = self.inputs
        rst_n = self.core_reset[1]
        for unit in self.core_units:
            unit.begin()

        req_in = self.req_in
        key_cache = self.key_cache
        pending = self.pending
        walkers = self.walkers
        command = self.command
        regs = self.regs
        rq_fields = request_fields(req_in.rq_request)
        lk_fields = request_fields(req_in.lk_request)

        # lk slot
        lk_grants, lk_demand, lk_served = lk_arbiter(
            not req_in.rq_valid, req_in.sweep_active, command.clear_demand, walkers.tlb_fill_valid, command.tlb_fill_block,
            walkers.ctx_read_valid, command.command_valid)

        # kr slot
        room_signals = {
            "out_count": self.out_fifo.count, "cpl_count": self.cpl_fifo.count, "kwb_count": key_cache.kwb_count,
            "kr_request_valid": key_cache.kr_request_valid, "kr_replay": pending.replay_valid, "kc_out": key_cache.kc_out,
            "kc_cpl": key_cache.kc_cpl, "kr_alloc": key_cache.kr_alloc, "wb_free_count": self.key_wb.wb_free_count,
        }
        replay_room, alloc_room = req_in.rooms(room_signals)
        kr_grants, kr_demand, kr_served = kr_arbiter(
            not req_in.cmp_valid, req_in.sweep_active, key_cache.kwb_count, self.kcn.notice_pending, walkers.key_fill_valid,
            pending.replay_available, pending.replay_ready_count, replay_room, alloc_room,
            key_cache.kr_notice or key_cache.kc_notice)
        replay_grant = kr_grants["replay_grant"]

        # registers, core side
        fault = None
        if key_cache.kc_cpl:
            fields = request_fields(key_cache.kc_request)
            fault = (fields["function"], fields["tag"], key_cache.kc_fault, fields["write"], fields["address"])
        regs.step(rst_n, self.regs_apb, command.cmd_done, self.ctx.ctx_resp_data, req_in.core_ready, fault)

        # request input
        signals = dict(room_signals)
        signals.update({
            "replay_grant": replay_grant, "alloc_grant": kr_grants["alloc_grant"], "kc_park": key_cache.kc_park,
            "pending_free_count": pending.pending_free_count, "lk_demand": lk_demand, "lk_served": lk_served,
            "kr_demand": kr_demand, "kr_served": kr_served, "admission_block": command.admission_block,
            "walk_cache_ready": self.walk_cache.sweep_done,
        })
        req_in.step(rst_n, inputs["req_valid"], inputs["req_data"], signals)

        # commands
        pipeline = (req_in.req_ready, req_in.rq_valid, req_in.lk_valid, req_in.cmp_valid, key_cache.kr_request_valid,
                    key_cache.kc_park)
        command.step(rst_n, req_in.core_ready, regs.cmd_valid, regs.cmd_opcode, regs.cmd_function, regs.cmd_address >> 12,
                     lk_grants["command_grant"], lk_grants["clear_grant"], walkers.inval_busy, pipeline,
                     self.out_fifo.count, self.cpl_fifo.count, self.out_fifo.pop_seen, self.cpl_fifo.pop_seen)

        # context, IOTLB and key cache
        self.ctx.step(rst_n, req_in.rq_valid, rq_fields["function"], req_in.lk_valid, lk_fields["address"] >> 20,
                      regs.translate_sync.out, req_in.sweep_active, req_in.sweep_set, lk_grants["ctx_read_grant"],
                      walkers.ctx_read_function, walkers.ctx_read_walker, lk_grants["command_grant"], command.command_write,
                      regs.cmd_function, regs.cmd_ctx_data)
        fill = (walkers.tlb_fill_function, walkers.tlb_fill_page, walkers.tlb_fill_frame, walkers.tlb_fill_protection)
        self.tlb.step(rst_n, req_in.rq_valid, rq_fields["function"], rq_fields["page"] & 0xFF, req_in.lk_valid,
                      lk_fields["function"], lk_fields["address"] >> 20, req_in.sweep_active, req_in.sweep_set,
                      lk_grants["tlb_fill_grant"], fill, lk_grants["clear_grant"],
                      (command.clear_write, command.tlb_fill_block, command.clear_set, command.inval_scope,
                       command.inval_function, command.inval_page))
        cmp = (req_in.cmp_valid, req_in.cmp_request, self.tlb.cmp_hit, self.tlb.cmp_frame, self.tlb.cmp_protection,
               self.ctx.cmp_ctx_fault)
        replay = (pending.replay_valid, pending.replay_request, pending.replay_frame, pending.replay_protection,
                  pending.replay_key, pending.replay_fault)
        key_cache.step(rst_n, cmp, req_in.sweep_active, req_in.sweep_set, kr_grants,
                       (walkers.key_fill_frame, walkers.key_fill_key), (self.kcn.notice_frame, self.kcn.notice_key),
                       replay, regs.key_check_sync.out)

        # notices and output buffers
        self.kcn.step(rst_n, req_in.core_ready, inputs["kcn_valid"], inputs["kcn_frame"], inputs["kcn_key"],
                      kr_grants["notice_grant"], key_cache.kc_notice, self.out_fifo.count, self.cpl_fifo.count,
                      self.out_fifo.pop_seen, self.cpl_fifo.pop_seen)
        self.out_fifo.step(rst_n, key_cache.kc_out, out_entry(key_cache.kc_request, key_cache.kc_frame), inputs["out_ready"])
        self.cpl_fifo.step(rst_n, key_cache.kc_cpl, completion_entry(key_cache.kc_request, key_cache.kc_fault),
                           inputs["cpl_ready"])

        # miss unit
        park = (key_cache.kc_park, key_cache.kc_park_key_only, key_cache.kc_request, key_cache.kc_frame,
                key_cache.kc_protection)
        notice = (key_cache.kc_notice, key_cache.kc_frame, key_cache.kc_key)
        results = walkers.results(notice)
        frame_read = walkers.frame_request()
        inval = (command.inval_valid, command.inval_scope, command.inval_function, command.inval_page)
        ctx_response = (self.ctx.ctx_resp_valid, self.ctx.ctx_resp_walker, self.ctx.ctx_resp_data)
        read_response = (self.axi.read_response_valid, self.axi.read_response_walker, self.axi.read_response_data,
                         self.axi.read_response_error)
        returning = [walker.returning(walkers.context_response[index], walkers.context_data,
                                      read_response[0] and read_response[1] == index, read_response[2], read_response[3])
                     for index, walker in enumerate(walkers.walkers)]
        frame_response = pending.frame_response
        start = pending.step(rst_n, park, walkers.view(pending.check_function, pending.check_page, returning), results,
                             frame_read, replay_grant, command.inval_valid)
        frame_read_accept = start["frame_read_accept"]
        cache_request = walkers.cache_request()
        requests = walkers.read_requests()
        read_accept = self.axi.read_accept(requests)
        write = self.key_wb.write_request()
        write_take = self.axi.write_take(write[0])
        walkers.step(rst_n, start,
                     (frame_read_accept,) + frame_response + (frame_read[2],), lk_grants["ctx_read_grant"],
                     ctx_response,
                     (self.walk_cache.response_valid, self.walk_cache.response_walker, self.walk_cache.response_hit,
                      self.walk_cache.response_frame),
                     read_accept, read_response,
                     lk_grants["tlb_fill_grant"], kr_grants["fill_grant"], notice, inval, pending.barrier_busy(),
                     self.walk_cache.clearing)
        self.walk_cache.step(rst_n, cache_request, command.inval_valid)
        self.axi.step(rst_n, regs.key_base, requests, write, inputs)
        self.key_wb.step(rst_n, regs.key_base, key_cache.kc_out, key_cache.kc_frame, field(key_cache.kc_request, 92, 1),
                         write_take)

        for unit in self.core_units:
            unit.commit()
        self.core_reset = [1, self.core_reset[0]] if inputs["core_rst_n"] else [0, 0]


APB_RATIO = 10
DEFAULT_READ_LATENCY = 4
DEFAULT_WRITE_LATENCY = 2

READY_NAMES = ("out_ready", "cpl_ready", "arready", "awready", "wready")


class StimulusError(Exception):
    pass


class Stimulus:

    def __init__(self):
        self.cycles = 0
        self.core_resets = []
        self.core_clock_stops = []
        self.apb_resets = []
        self.read_latency = DEFAULT_READ_LATENCY
        self.write_latency = DEFAULT_WRITE_LATENCY
        self.memory = {}
        self.errors = set()
        self.changes = []
        self.requests = []
        self.notices = []
        self.levels = {name: [] for name in READY_NAMES}
        self.apb = []

    @classmethod
    def read(cls, path):
        stimulus = cls()
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.split("#", 1)[0].split()
                if not line:
                    continue
                try:
                    stimulus.parse(line)
                except (ValueError, IndexError, KeyError) as error:
                    raise StimulusError(f"{path}:{number}: cannot parse '{raw.strip()}' ({error})")
        if stimulus.cycles <= 0:
            raise StimulusError(f"{path}: no 'cycles' line")
        if not stimulus.core_resets or not stimulus.apb_resets:
            raise StimulusError(f"{path}: a power-on 'core_reset' and 'apb_reset' are required")
        stimulus.check_order(path)
        return stimulus

    def parse(self, line):
        keyword = line[0]
        arguments = line[1:]
        expected = {
            "cycles": 1, "core_reset": 2, "core_clock_stop": 2, "apb_reset": 2, "read_latency": 1, "write_latency": 1,
            "mem": 2, "mem_change": 3, "axi_error": 1, "req": 2, "kcn": 3, "apb_write": 4, "apb_read": 2,
        }
        expected.update({name: 2 for name in READY_NAMES})
        if keyword not in expected:
            raise KeyError(f"unknown keyword {keyword}")
        if len(arguments) != expected[keyword]:
            raise ValueError(f"{keyword} takes {expected[keyword]} values")

        if keyword == "cycles":
            self.cycles = int(arguments[0])
        elif keyword == "core_reset":
            self.core_resets.append((int(arguments[0]), int(arguments[1])))
        elif keyword == "core_clock_stop":
            self.core_clock_stops.append((int(arguments[0]), int(arguments[1])))
        elif keyword == "apb_reset":
            self.apb_resets.append((int(arguments[0]), int(arguments[1])))
        elif keyword == "read_latency":
            self.read_latency = int(arguments[0])
            if self.read_latency < 1:
                raise ValueError("read latency below 1")
        elif keyword == "write_latency":
            self.write_latency = int(arguments[0])
            if self.write_latency < 1:
                raise ValueError("write latency below 1")
        elif keyword == "mem":
            self.memory[int(arguments[0], 16) & ~7] = int(arguments[1], 16) & (2 ** 64 - 1)
        elif keyword == "mem_change":
            self.changes.append((int(arguments[0]), int(arguments[1], 16) & ~7, int(arguments[2], 16) & (2 ** 64 - 1)))
        elif keyword == "axi_error":
            self.errors.add(int(arguments[0], 16) & ~7)
        elif keyword == "req":
            self.requests.append((int(arguments[0]), int(arguments[1], 16) & (2 ** 128 - 1)))
        elif keyword == "kcn":
            self.notices.append((int(arguments[0]), int(arguments[1], 16) & (2 ** 34 - 1), int(arguments[2], 16) & 0x7F))
        elif keyword in READY_NAMES:
            self.levels[keyword].append((int(arguments[0]), int(arguments[1], 16) & 1))
        elif keyword == "apb_write":
            self.apb.append((int(arguments[0]), 1, int(arguments[1], 16) & 0xFFF, int(arguments[2], 16) & 0xFFFFFFFF, int(arguments[3], 16) & 0xF))
        elif keyword == "apb_read":
            self.apb.append((int(arguments[0]), 0, int(arguments[1], 16) & 0xFFF, 0, 0))

    def check_order(self, path):
        groups = [("req", self.requests), ("kcn", self.notices), ("apb", self.apb), ("mem_change", self.changes)]
        groups += list(self.levels.items())
        for name, events in groups:
            cycles = [event[0] for event in events]
            if cycles != sorted(cycles):
                raise StimulusError(f"{path}: '{name}' lines are not in cycle order")


def in_intervals(intervals, cycle):
    return any(start <= cycle < end for start, end in intervals)


# host, transaction layer, interconnect and register master, played exactly as the trace testbench plays them
class Environment:

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.memory = dict(stimulus.memory)
        self.request_head = 0
        self.notice_head = 0
        self.change_head = 0
        self.level_index = {name: 0 for name in READY_NAMES}
        self.level_value = {name: 1 for name in READY_NAMES}
        self.reads = []
        self.write_addresses = []
        self.write_data = []
        self.responses = []
        self.apb_head = 0
        self.apb_phase = 0
        self.apb_access = (0, 0, 0, 0, 0)
        self.apb_inputs = self.apb_idle(self.apb_reset_level(0))
        self.apb_sample = {"apb_pready": 0}

    def core_reset_level(self, cycle):
        return 0 if in_intervals(self.stimulus.core_resets, cycle) else 1

    def apb_reset_level(self, apb_cycle):
        return 0 if in_intervals(self.stimulus.apb_resets, max(apb_cycle, 0)) else 1

    @staticmethod
    def apb_idle(reset_level):
        return {"apb_presetn": reset_level, "apb_psel": 0, "apb_penable": 0, "apb_pwrite": 0,
                "apb_paddr": 0, "apb_pwdata": 0, "apb_pstrb": 0}

    def inputs(self, cycle):
        stimulus = self.stimulus
        core_reset = self.core_reset_level(cycle)
        values = {"core_rst_n": core_reset}

        # memory written by software, seen by reads from this cycle on
        while self.change_head < len(stimulus.changes) and stimulus.changes[self.change_head][0] <= cycle:
            _, address, word = stimulus.changes[self.change_head]
            self.memory[address] = word
            self.change_head += 1

        for name in READY_NAMES:
            events = stimulus.levels[name]
            while self.level_index[name] < len(events) and events[self.level_index[name]][0] <= cycle:
                self.level_value[name] = events[self.level_index[name]][1]
                self.level_index[name] += 1
        values["out_ready"] = self.level_value["out_ready"]
        values["cpl_ready"] = self.level_value["cpl_ready"]
        values["axi_arready"] = self.level_value["arready"]
        values["axi_awready"] = self.level_value["awready"]
        values["axi_wready"] = self.level_value["wready"]

        # the host side shares the core reset and drops whatever falls due during it
        if not core_reset:
            while self.request_head < len(stimulus.requests) and stimulus.requests[self.request_head][0] <= cycle:
                self.request_head += 1
            while self.notice_head < len(stimulus.notices) and stimulus.notices[self.notice_head][0] <= cycle:
                self.notice_head += 1

        request_due = core_reset and self.request_head < len(stimulus.requests) and stimulus.requests[self.request_head][0] <= cycle
        values["req_valid"] = 1 if request_due else 0
        values["req_data"] = stimulus.requests[self.request_head][1] if request_due else 0

        notice_due = core_reset and self.notice_head < len(stimulus.notices) and stimulus.notices[self.notice_head][0] <= cycle
        values["kcn_valid"] = 1 if notice_due else 0
        values["kcn_frame"] = stimulus.notices[self.notice_head][1] if notice_due else 0
        values["kcn_key"] = stimulus.notices[self.notice_head][2] if notice_due else 0

        read_due = core_reset and self.reads and self.reads[0][0] <= cycle
        values["axi_rvalid"] = 1 if read_due else 0
        values["axi_rid"] = self.reads[0][1] if read_due else 0
        values["axi_rdata"] = self.reads[0][2] if read_due else 0
        values["axi_rresp"] = self.reads[0][3] if read_due else 0
        values["axi_rlast"] = 1

        response_due = core_reset and self.responses and self.responses[0][0] <= cycle
        values["axi_bvalid"] = 1 if response_due else 0
        values["axi_bid"] = self.responses[0][1] if response_due else 0
        values["axi_bresp"] = self.responses[0][2] if response_due else 0

        if (cycle - 1) % APB_RATIO == 0:
            self.apb_cycle((cycle - 1) // APB_RATIO)
        values.update(self.apb_inputs)
        values["scan_en"] = 0
        values["test_mode"] = 0
        values["scan_in"] = 0
        return values

    def apb_cycle(self, apb_cycle):
        stimulus = self.stimulus
        previous_reset = self.apb_reset_level(apb_cycle - 1)
        reset_level = self.apb_reset_level(apb_cycle)

        # access phase ends when pready was sampled high
        if not previous_reset:
            self.apb_phase = 0
        elif self.apb_phase == 1:
            self.apb_phase = 2
        elif self.apb_phase == 2 and self.apb_sample["apb_pready"]:
            self.apb_phase = 0

        if not reset_level:
            self.apb_phase = 0
            while self.apb_head < len(stimulus.apb) and stimulus.apb[self.apb_head][0] <= apb_cycle:
                self.apb_head += 1
        elif self.apb_phase == 0 and self.apb_head < len(stimulus.apb) and stimulus.apb[self.apb_head][0] <= apb_cycle:
            self.apb_access = stimulus.apb[self.apb_head]
            self.apb_head += 1
            self.apb_phase = 1

        values = self.apb_idle(reset_level)
        if self.apb_phase:
            _, write, address, data, strobe = self.apb_access
            values.update({"apb_psel": 1, "apb_penable": 1 if self.apb_phase == 2 else 0, "apb_pwrite": write,
                           "apb_paddr": address, "apb_pwdata": data if write else 0, "apb_pstrb": strobe if write else 0})
        self.apb_inputs = values

    def sample(self, cycle, outputs):
        if (cycle - 1) % APB_RATIO == 0:
            self.apb_sample = {"apb_pready": outputs["apb_pready"]}

    def edge(self, cycle, inputs, outputs, clocked):
        stimulus = self.stimulus
        if not inputs["core_rst_n"]:
            self.reads = []
            self.write_addresses = []
            self.write_data = []
            self.responses = []
            return
        if not clocked:
            return

        if inputs["req_valid"] and outputs["req_ready"]:
            self.request_head += 1
        if inputs["kcn_valid"] and outputs["kcn_ready"]:
            self.notice_head += 1
        if inputs["axi_rvalid"] and outputs["axi_rready"]:
            self.reads.pop(0)
        if inputs["axi_bvalid"] and outputs["axi_bready"]:
            self.responses.pop(0)

        # reads see memory before this cycle's writes
        if outputs["axi_arvalid"] and inputs["axi_arready"]:
            address = outputs["axi_araddr"] & ~7
            response = 2 if address in stimulus.errors else 0
            self.reads.append((cycle + stimulus.read_latency, outputs["axi_arid"], self.memory.get(address, 0), response))
        if outputs["axi_awvalid"] and inputs["axi_awready"]:
            self.write_addresses.append((cycle, outputs["axi_awaddr"] & ~7, outputs["axi_awid"]))
        if outputs["axi_wvalid"] and inputs["axi_wready"]:
            self.write_data.append((cycle, outputs["axi_wdata"], outputs["axi_wstrb"]))
        while self.write_addresses and self.write_data:
            address_cycle, address, identifier = self.write_addresses.pop(0)
            data_cycle, data, strobe = self.write_data.pop(0)
            word = self.memory.get(address, 0)
            for byte in range(8):
                if strobe >> byte & 1:
                    word = (word & ~(0xFF << 8 * byte)) | (data & (0xFF << 8 * byte))
            self.memory[address] = word
            response = 2 if address in stimulus.errors else 0
            self.responses.append((max(address_cycle, data_cycle) + stimulus.write_latency, identifier, response))


def qualified(name, value, outputs, inputs):
    qualifier = {
        "cpl_data": outputs["cpl_valid"],
        "out_data": outputs["out_valid"],
        "axi_wdata": outputs["axi_wvalid"],
        "axi_wstrb": outputs["axi_wvalid"],
        "axi_wlast": outputs["axi_wvalid"],
        "apb_prdata": inputs["apb_psel"] & inputs["apb_penable"] & outputs["apb_pready"] & (1 - inputs["apb_pwrite"]),
        "apb_pslverr": inputs["apb_psel"] & inputs["apb_penable"] & outputs["apb_pready"],
    }
    if name.startswith("axi_ar") and name != "axi_arvalid":
        return value if outputs["axi_arvalid"] else None
    if name.startswith("axi_aw") and name != "axi_awvalid":
        return value if outputs["axi_awvalid"] else None
    if name in qualifier:
        return value if qualifier[name] else None
    return value


def format_line(cycle, outputs, inputs):
    fields = [str(cycle)]
    for name, width in OUTPUT_PORTS:
        value = qualified(name, outputs[name], outputs, inputs)
        fields.append("-" if value is None else format(value, "0%dx" % ((width + 3) // 4)))
    for name, width in INPUT_PORTS:
        fields.append(format(inputs[name], "0%dx" % ((width + 3) // 4)))
    return " ".join(fields)


def header():
    return " ".join(["cycle"] + [name for name, _ in OUTPUT_PORTS] + [name for name, _ in INPUT_PORTS])


def run(stimulus, handle, pending_depth):
    environment = Environment(stimulus)
    core = Core(pending_depth)
    handle.write(header() + "\n")
    for cycle in range(stimulus.cycles):
        inputs = environment.inputs(cycle)
        core.drive(inputs)
        if cycle == 0 or (cycle - 1) % APB_RATIO == 0:
            core.drive_apb(inputs)
        outputs = core.outputs()
        environment.sample(cycle, outputs)
        handle.write(format_line(cycle, outputs, inputs) + "\n")
        if cycle % APB_RATIO == 0:
            core.apb_edge()

        # a cycle in a clock stop ends without a core edge, and a reset asserted in it still acts at once
        clocked = not in_intervals(stimulus.core_clock_stops, cycle)
        if clocked:
            core.core_edge()
        environment.edge(cycle, inputs, outputs, clocked)


def main():
    parser = argparse.ArgumentParser(
        description="cycle-exact port model of lahore_iommu",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="stimulus lines (cycles decimal, values hexadecimal, '#' starts a comment):\n"
               "  cycles N | core_reset FIRST END | core_clock_stop FIRST END | apb_reset FIRST END\n"
               "  read_latency N | write_latency N\n"
               "  mem ADDRESS WORD | mem_change CYCLE ADDRESS WORD | axi_error ADDRESS\n"
               "  req CYCLE DATA | kcn CYCLE FRAME KEY\n"
               "  out_ready|cpl_ready|arready|awready|wready CYCLE LEVEL\n"
               "  apb_write APB_CYCLE ADDRESS DATA STROBE | apb_read APB_CYCLE ADDRESS")
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output", required=True, help="port trace to write")
    parser.add_argument("--pending-depth", type=int, default=24)
    arguments = parser.parse_args()
    if not 24 <= arguments.pending_depth <= 40:
        print("model: the pending depth must be 24 to 40", file=sys.stderr)
        return 2
    try:
        stimulus = Stimulus.read(arguments.stimulus)
    except (OSError, StimulusError) as error:
        print(f"model: {error}", file=sys.stderr)
        return 2
    with open(arguments.output, "w") as handle:
        run(stimulus, handle, arguments.pending_depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
