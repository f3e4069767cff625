# generates the trace stimuli tests/cases/*.stim (python3 model/make_cases.py [output folder])
import os
import random
import sys

OUT = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

KEY_BASE = 0x4000000
SEGMENT_TABLE = 0x100
PAGE_TABLE = 0x200


def request(address, function=1, tag=0, length=1, write=0, access_key=0, attributes=0):
    word = address | function << 64 | tag << 72 | length << 82 | write << 92 | access_key << 93 | attributes << 97
    return word


def context(valid=1, table_type=0, origin=SEGMENT_TABLE, base=0, limit=0x7FF):
    return valid | table_type << 1 | origin << 3 | base << 37 | limit << 81


class Case:

    def __init__(self, name, title):
        self.name = name
        self.lines = [f"# {title}"]
        self.apb_cycle = 6
        self.memory = {}

    def add(self, line):
        self.lines.append(line)

    def apb_write(self, address, data, gap=2, strobe=0xF):
        self.add(f"apb_write {self.apb_cycle} {address:03x} {data:08x} {strobe:x}")
        self.apb_cycle += gap

    def apb_read(self, address, gap=2):
        self.add(f"apb_read {self.apb_cycle} {address:03x}")
        self.apb_cycle += gap

    def mem(self, address, data):
        self.memory[address & ~7] = data

    def key(self, frame, access=0, fetch=0, reference=0, change=0):
        record = KEY_BASE + 4 * frame
        word = self.memory.get(record & ~7, 0)
        value = (access << 4 | fetch << 3) | reference << 8 | change << 16
        shift = 32 if record & 4 else 0
        word &= ~(0xFFFFFFFF << shift)
        word |= value << shift
        self.mem(record & ~7, word)

    def map_page(self, address, frame, protection=0, segment_table=SEGMENT_TABLE, page_table=PAGE_TABLE):
        segment_index = address >> 20 & 0x7FF
        page_index = address >> 12 & 0xFF
        self.mem(segment_table * 4096 + segment_index * 8, 1 | page_table << 12)
        self.mem(page_table * 4096 + page_index * 8, 1 | protection << 1 | frame << 12)

    def map_walk(self, address, frame, table_type, origin, pool, protection=0, large=0):
        # tables below the top one are taken from the pool by prefix, so pages share them
        level = table_type
        table = origin
        while level >= 0:
            index = address >> (20 + 11 * level) & 0x7FF
            entry_address = table * 4096 + index * 8
            prefix = (level, address >> (20 + 11 * level))
            if level == 0 and large:
                self.mem(entry_address, 3 | 0x777 << 12)
                return
            if prefix not in pool:
                pool[prefix] = pool["next"]
                pool["next"] += 1
            self.mem(entry_address, 1 | pool[prefix] << 12)
            table = pool[prefix]
            level -= 1
        self.mem(table * 4096 + (address >> 12 & 0xFF) * 8, 1 | protection << 1 | frame << 12)

    def setup(self, control=3, functions=(1,), contexts=None):
        self.add("core_reset 0 4")
        self.add("apb_reset 0 2")
        self.apb_write(0x000, control)
        self.apb_write(0x008, KEY_BASE & 0xFFFFFFFF)
        self.apb_write(0x00C, KEY_BASE >> 32)
        self.apb_cycle = max(self.apb_cycle, 30)
        for function in functions:
            word = (contexts or {}).get(function, context())
            for index in range(4):
                self.apb_write(0x010 + 4 * index, word >> 32 * index & 0xFFFFFFFF)
            self.apb_write(0x020, 1 | function << 8, gap=8)
        self.apb_read(0x004)
        return self.apb_cycle * 10 + 10

    def write(self, cycles):
        body = [f"cycles {cycles}"] + self.lines[1:]
        memory = [f"mem {address:012x} {data:016x}" for address, data in sorted(self.memory.items())]
        text = "\n".join([self.lines[0]] + body[:1] + memory + body[1:]) + "\n"
        with open(os.path.join(OUT, self.name + ".stim"), "w") as handle:
            handle.write(text)


def sort_lines(case):
    head = [line for line in case.lines[1:] if not line.split()[0] in ("req", "kcn", "apb_write", "apb_read",
                                                                      "out_ready", "cpl_ready", "arready", "awready", "wready")]
    timed = [line for line in case.lines[1:] if line not in head]
    timed.sort(key=lambda line: (line.split()[0].startswith("apb"), int(line.split()[1])))
    case.lines = case.lines[:1] + head + timed


def hits():
    case = Case("hits", "warm four pages with one miss each, then back-to-back hits")
    start = case.setup()
    pages = [0x10000, 0x11000, 0x12000, 0x13000]
    for number, address in enumerate(pages):
        case.map_page(address, 0x1000 + number)
        case.key(0x1000 + number, access=2)
    cycle = start
    for number, address in enumerate(pages):
        case.add(f"req {cycle} {request(address + 0x40, tag=number):032x}")
        cycle += 40
    cycle += 60
    for number in range(64):
        address = pages[number % 4] + (number * 64 & 0xFFF)
        case.add(f"req {cycle} {request(address, tag=0x100 + number, write=number % 3 == 0, access_key=2 if number % 5 else 0):032x}")
    case.write(cycle + 120)


def miss_then_hits():
    case = Case("miss_then_hits", "one miss and a burst to the same page during its walk, then hits after the fill")
    start = case.setup()
    case.add("read_latency 20")
    case.map_page(0x20000, 0x2345)
    case.key(0x2345, access=3)
    cycle = start
    for number in range(24):
        case.add(f"req {cycle + number} {request(0x20000 + 8 * number, tag=number, write=number & 1, access_key=3):032x}")
    cycle += 200
    for number in range(16):
        case.add(f"req {cycle + 2 * number} {request(0x20000 + 16 * number, tag=0x40 + number):032x}")
    case.write(cycle + 140)


def faults():
    case = Case("faults", "every fault code and the fault log")
    contexts = {1: context(), 2: context(valid=0), 3: context(base=0x10, limit=0x20), 4: context(table_type=1)}
    start = case.setup(control=2, functions=(1, 2, 3, 4), contexts=contexts)
    case.map_page(0x30000, 0x3000)
    case.map_page(0x31000, 0x3001, protection=1)
    case.key(0x3000, access=5, fetch=1)
    case.key(0x3001, access=5)
    case.mem(SEGMENT_TABLE * 4096 + (0x40000000 >> 20 & 0x7FF) * 8, 1 | 1 << 1 | PAGE_TABLE << 12)
    case.add(f"axi_error {PAGE_TABLE * 4096 + (0x35000 >> 12 & 0xFF) * 8:x}")
    cycle = start
    case.add(f"req {cycle} {request(0x30000, tag=1):032x}")
    case.apb_cycle = cycle // 10 + 2
    case.apb_read(0x004)
    case.apb_read(0x030)
    case.apb_read(0x034)
    case.apb_write(0x03C, 0)
    case.apb_write(0x000, 3)
    cycle = case.apb_cycle * 10 + 20
    tests = [
        request(0x30000, function=2, tag=2),
        request(0x1000000, function=3, tag=3),
        request(0x80000000, function=1, tag=4),
        request(0x36000, function=1, tag=5),
        request(0x40000000, function=1, tag=6),
        request(0x31000, function=1, tag=7, write=1),
        request(0x31000, function=1, tag=8, write=1, access_key=5),
        request(0x30000, function=1, tag=9, write=1, access_key=4),
        request(0x30000, function=1, tag=10, access_key=4),
        request(0x30000, function=1, tag=11, access_key=5),
        request(0x35000, function=1, tag=12),
        request(0x30000, function=1, tag=13, access_key=0),
    ]
    for word in tests:
        case.add(f"req {cycle} {word:032x}")
        cycle += 30
    case.apb_cycle = cycle // 10 + 2
    case.apb_read(0x004)
    case.apb_read(0x030)
    case.apb_read(0x034)
    case.apb_read(0x038)
    case.apb_write(0x03C, 0)
    case.apb_read(0x004)
    case.write(case.apb_cycle * 10 + 40)


def notice():
    case = Case("notice", "a key-change notice while requests to its frame stream")
    start = case.setup()
    case.map_page(0x50000, 0x5000)
    case.key(0x5000, access=6)
    cycle = start
    case.add(f"req {cycle} {request(0x50000, tag=0, access_key=6):032x}")
    cycle += 80
    for number in range(40):
        case.add(f"req {cycle + number} {request(0x50000 + 64 * number, tag=1 + number, write=number % 4 == 1, access_key=6):032x}")
    case.add(f"kcn {cycle + 12} 5000 48")
    case.add(f"kcn {cycle + 14} 5001 30")
    case.write(cycle + 160)


def backpressure():
    case = Case("backpressure", "out_ready, cpl_ready and AXI4 ready patterns against a hit stream")
    start = case.setup()
    for number in range(4):
        case.map_page(0x60000 + number * 0x1000, 0x6000 + number)
    cycle = start
    for number in range(4):
        case.add(f"req {cycle + 40 * number} {request(0x60000 + number * 0x1000, tag=number):032x}")
    cycle += 240
    for number in range(48):
        address = 0x60000 + (number % 4) * 0x1000 if number % 7 else 0x900000000
        case.add(f"req {cycle + number} {request(address, tag=0x80 + number, write=number % 2):032x}")
    for offset, value in [(6, 0), (9, 1), (12, 0), (20, 1), (21, 0), (23, 1), (30, 0), (45, 1)]:
        case.add(f"out_ready {cycle + offset} {value}")
    for offset, value in [(10, 0), (25, 1)]:
        case.add(f"cpl_ready {cycle + offset} {value}")
    for offset, value in [(5, 0), (18, 1), (40, 0), (41, 1)]:
        case.add(f"awready {cycle + offset} {value}")
    for offset, value in [(8, 0), (22, 1)]:
        case.add(f"wready {cycle + offset} {value}")
    case.write(cycle + 200)


def invalidation():
    case = Case("invalidation", "page, function and global invalidations against cached translations")
    start = case.setup(functions=(1, 5))
    case.map_page(0x70000, 0x7000)
    case.map_page(0x71000, 0x7001)
    cycle = start
    for number, (function, address) in enumerate([(1, 0x70000), (1, 0x71000), (5, 0x70000)]):
        case.add(f"req {cycle + 40 * number} {request(address, function=function, tag=number):032x}")
    cycle += 160
    case.apb_cycle = cycle // 10
    case.apb_write(0x024, 0x70000)
    case.apb_write(0x028, 0)
    case.apb_write(0x020, 3 | 1 << 8, gap=10)
    cycle = case.apb_cycle * 10
    for number, (function, address) in enumerate([(1, 0x70000), (1, 0x71000), (5, 0x70000)]):
        case.add(f"req {cycle + 40 * number} {request(address, function=function, tag=0x10 + number):032x}")
    cycle += 160
    case.apb_cycle = cycle // 10
    case.apb_write(0x020, 4 | 5 << 8, gap=40)
    case.apb_write(0x020, 5, gap=40)
    case.apb_read(0x004)
    cycle = case.apb_cycle * 10
    for number, (function, address) in enumerate([(1, 0x70000), (5, 0x70000)]):
        case.add(f"req {cycle + 40 * number} {request(address, function=function, tag=0x20 + number):032x}")
    case.write(cycle + 200)


def walker_context():
    case = Case("walker_context", "two misses on different pages, then a hit stream that holds the lk slot")
    start = case.setup()
    case.map_page(0x80000, 0x8000)
    case.map_page(0x81000, 0x8001)
    case.map_page(0x82000, 0x8002)
    cycle = start
    case.add(f"req {cycle} {request(0x80000, tag=0):032x}")
    cycle += 60
    case.add(f"req {cycle} {request(0x81000, tag=1):032x}")
    case.add(f"req {cycle + 1} {request(0x82000, tag=2):032x}")
    for number in range(40):
        case.add(f"req {cycle + 2 + number} {request(0x80000 + 8 * number, tag=0x10 + number):032x}")
    case.write(cycle + 220)


def key_only():
    case = Case("key_only", "IOTLB hits whose key was evicted by four fills into its key-cache set")
    start = case.setup()
    frames = [0x9010 + 0x100 * number for number in range(6)]
    for number, frame in enumerate(frames):
        case.map_page(0x90000 + 0x1000 * number, frame, protection=number == 5)
        case.key(frame, access=number)
    cycle = start
    for number in range(6):
        case.add(f"req {cycle} {request(0x90000 + 0x1000 * number, tag=number, write=number == 5):032x}")
        cycle += 40
    for number in range(6):
        case.add(f"req {cycle + number} {request(0x90000 + 0x1000 * number + 0x10, tag=0x20 + number, write=number & 1):032x}")
    cycle += 80
    case.add(f"req {cycle} {request(0x90000, tag=0x30, access_key=1):032x}")
    case.add(f"req {cycle + 1} {request(0x91000, tag=0x31, access_key=1):032x}")
    case.add(f"req {cycle + 2} {request(0x95000, tag=0x32, write=1, access_key=5):032x}")
    case.write(cycle + 140)


def nine_pages():
    case = Case("nine_pages", "one function misses on nine pages round robin, so a ninth walker is waited for")
    start = case.setup()
    case.add("read_latency 12")
    for number in range(9):
        case.map_page(0xA0000 + 0x1000 * number, 0xA000 + number)
    cycle = start
    for round_number in range(2):
        for number in range(9 if round_number == 0 else 8):
            case.add(f"req {cycle} {request(0xA0000 + 0x1000 * number + 8 * round_number, tag=round_number * 16 + number):032x}")
            cycle += 1
    case.write(cycle + 300)


def queue_full():
    case = Case("queue_full", "slow memory and forty misses on distinct pages fill the pending queue")
    start = case.setup()
    case.add("read_latency 30")
    for number in range(40):
        case.map_page(0xB0000 + 0x1000 * number, 0xB000 + number)
    cycle = start
    for number in range(40):
        case.add(f"req {cycle + number} {request(0xB0000 + 0x1000 * number, tag=number):032x}")
    case.add(f"arready {cycle + 30} 0")
    case.add(f"arready {cycle + 60} 1")
    case.write(cycle + 900)


def region_tables():
    case = Case("region_tables", "region-first to region-third walks and walk-cache hits on shared upper tables")
    contexts = {1: context(table_type=3, origin=0x300, limit=(1 << 44) - 1),
                2: context(table_type=2, origin=0x310, limit=(1 << 44) - 1),
                3: context(table_type=1, origin=0x320, limit=(1 << 44) - 1)}
    start = case.setup(functions=(1, 2, 3), contexts=contexts)
    pool = {"next": 0x400}
    addresses = {1: [0x7123456789000, 0x7123456789000 + 0x1000, 0x7123456789000 + 0x100000, 0x7123400000000],
                 2: [0x3456789A000, 0x3456789A000 + 0x200000],
                 3: [0x12345000, 0x12345000 + 0x3000]}
    frame = 0xC000
    for function, pages in addresses.items():
        for address in pages:
            case.map_walk(address, frame, {1: 3, 2: 2, 3: 1}[function], contexts[function] >> 3 & (2 ** 34 - 1), pool)
            frame += 1
    case.map_walk(0x7123456000000, 0, 3, 0x300, pool, large=1)
    cycle = start
    tag = 0
    for function, pages in addresses.items():
        for address in pages:
            case.add(f"req {cycle} {request(address, function=function, tag=tag):032x}")
            tag += 1
            cycle += 50
    case.add(f"req {cycle} {request(0x7123456000000, function=1, tag=tag):032x}")
    case.write(cycle + 120)


def resets():
    case = Case("resets", "core reset alone and register reset alone in mid-traffic, with an access right after each")
    start = case.setup()
    case.map_page(0xD0000, 0xD000)
    case.map_page(0xD1000, 0xD001)
    cycle = start
    for number in range(12):
        case.add(f"req {cycle + number} {request(0xD0000 + 8 * number, tag=number):032x}")
    reset_at = cycle + 6
    case.add(f"core_reset {reset_at} {reset_at + 5}")
    after = reset_at + 5 + 2 + 256 + 4
    case.apb_cycle = after // 10 + 2
    case.apb_read(0x004)
    case.apb_write(0x020, 1 | 1 << 8, gap=8)
    case.apb_read(0x004)
    cycle = case.apb_cycle * 10 + 20
    for number in range(8):
        case.add(f"req {cycle + number} {request(0xD1000 + 8 * number, tag=0x20 + number):032x}")
    case.add(f"apb_reset {cycle // 10 + 1} {cycle // 10 + 3}")
    case.apb_cycle = cycle // 10 + 3
    case.apb_read(0x000)
    case.apb_read(0x004)
    case.apb_write(0x000, 3)
    cycle = case.apb_cycle * 10 + 20
    for number in range(4):
        case.add(f"req {cycle + number} {request(0xD0000 + 8 * number, tag=0x30 + number):032x}")
    case.write(cycle + 100)


def commands():
    case = Case("commands", "context read-back, an illegal opcode, a command while busy and a new key base")
    start = case.setup()
    case.map_page(0xE0000, 0xE000)
    case.key(0xE000, access=9, reference=1)
    cycle = start
    case.add(f"req {cycle} {request(0xE0000, tag=1):032x}")
    case.apb_cycle = cycle // 10 + 6
    case.apb_write(0x020, 2 | 1 << 8, gap=12)
    for offset in (0x010, 0x014, 0x018, 0x01C, 0x020):
        case.apb_read(offset)
    case.apb_write(0x020, 7 | 1 << 8)
    case.apb_write(0x020, 4 | 1 << 8, gap=2)
    case.apb_write(0x020, 5, gap=2)
    case.apb_read(0x020, gap=40)
    case.apb_write(0x008, 0x5000000)
    case.apb_write(0x00C, 0, gap=8)
    case.apb_write(0x000, 1, gap=4, strobe=0x1)
    cycle = case.apb_cycle * 10 + 20
    case.key(0xE000 + 0x400000, access=0)
    case.add(f"req {cycle} {request(0xE0000, tag=2, write=1):032x}")
    case.add(f"req {cycle + 60} {request(0xE0000, tag=3, write=1):032x}")
    case.write(cycle + 160)


def notice_walk():
    case = Case("notice_walk", "notices against a key being fetched by a walk and against a frame that is not cached")
    start = case.setup()
    case.add("read_latency 25")
    case.map_page(0xF0000, 0xF000)
    case.map_page(0xF1000, 0xF001)
    case.key(0xF000, access=3, fetch=1)
    case.key(0xF001, access=3, fetch=1)
    cycle = start
    case.add(f"req {cycle} {request(0xF0000, tag=1, access_key=4):032x}")
    case.add(f"req {cycle + 1} {request(0xF0008, tag=2, access_key=4):032x}")
    case.add(f"kcn {cycle + 50} f000 40")
    case.add(f"kcn {cycle + 51} 7777 11")
    case.add(f"req {cycle + 200} {request(0xF1000, tag=3, access_key=4):032x}")
    case.add(f"kcn {cycle + 260} f001 20")
    case.add(f"req {cycle + 330} {request(0xF1000, tag=4, access_key=4):032x}")
    case.add(f"req {cycle + 331} {request(0xF0000, tag=5, access_key=3, write=1):032x}")
    case.write(cycle + 420)


def bus_errors():
    case = Case("bus_errors", "error responses on a key read and on key write-backs")
    start = case.setup()
    case.map_page(0x110000, 0x11000)
    case.map_page(0x111000, 0x11002)
    case.add(f"axi_error {KEY_BASE + 4 * 0x11000:x}")
    case.add(f"axi_error {KEY_BASE + 4 * 0x11002:x}")
    cycle = start
    case.add(f"req {cycle} {request(0x110000, tag=1):032x}")
    case.add(f"req {cycle + 60} {request(0x111000, tag=2):032x}")
    case.add(f"req {cycle + 61} {request(0x111000, tag=3, write=1):032x}")
    case.add("write_latency 5")
    case.write(cycle + 200)


def out_stall():
    case = Case("out_stall", "out_ready held low until the output buffer fills and req_ready falls")
    start = case.setup()
    case.map_page(0x120000, 0x12000)
    cycle = start
    case.add(f"req {cycle} {request(0x120000, tag=0):032x}")
    cycle += 60
    for number in range(30):
        case.add(f"req {cycle + number} {request(0x120000 + 8 * number, tag=1 + number):032x}")
    case.add(f"out_ready {cycle + 3} 0")
    case.add(f"out_ready {cycle + 60} 1")
    case.add(f"out_ready {cycle + 64} 0")
    case.add(f"out_ready {cycle + 66} 1")
    case.write(cycle + 140)


def join_window():
    case = Case("join_window", "requests to one page every cycle across the end of its walk, so some join a returned walk")
    start = case.setup()
    case.map_page(0x130000, 0x13000)
    case.map_page(0x131000, 0x13001)
    cycle = start
    case.add(f"req {cycle} {request(0x130000, tag=0):032x}")
    for number in range(40):
        case.add(f"req {cycle + 20 + number} {request(0x130000 + 8 * number, tag=1 + number):032x}")
    case.add(f"req {cycle + 100} {request(0x131000, tag=0x40):032x}")
    for number in range(30):
        case.add(f"req {cycle + 124 + 2 * number} {request(0x131000 + 8 * number, tag=0x41 + number):032x}")
    case.write(cycle + 260)


def inval_during_walk():
    case = Case("inval_during_walk", "an invalidation of a page whose walk is in flight, then the page again")
    start = case.setup()
    case.add("read_latency 40")
    case.map_page(0x140000, 0x14000)
    case.map_page(0x141000, 0x14001)
    cycle = start
    case.add(f"req {cycle} {request(0x140000, tag=1):032x}")
    case.add(f"req {cycle + 1} {request(0x141000, tag=2):032x}")
    case.apb_cycle = cycle // 10 + 1
    case.apb_write(0x024, 0x140000)
    case.apb_write(0x028, 0)
    case.apb_write(0x020, 3 | 1 << 8, gap=6)
    for number in range(3, 8):
        case.add(f"req {case.apb_cycle * 10 + number} {request(0x140000, tag=number):032x}")
    case.apb_cycle += 20
    case.apb_read(0x004)
    case.apb_write(0x020, 5, gap=4)
    case.add(f"req {case.apb_cycle * 10 + 2} {request(0x141000, tag=9):032x}")
    case.apb_cycle += 30
    case.apb_read(0x004)
    case.add(f"req {case.apb_cycle * 10 + 2} {request(0x140000, tag=10):032x}")
    case.write(case.apb_cycle * 10 + 400)


def inval_key_only_wait():
    case = Case("inval_key_only_wait", "key-only misses wait for a walker across an invalidation, so they walk in full")
    start = case.setup()
    case.add("read_latency 50")
    frames = [0x15010 + 0x100 * number for number in range(6)]
    for number, frame in enumerate(frames):
        case.map_page(0x150000 + 0x1000 * number, frame)
        case.key(frame, access=number)
    for number in range(8):
        case.map_page(0x160000 + 0x1000 * number, 0x16000 + number)
    cycle = start

    # two pages cached in the IOTLB, then their keys evicted by four fills into their key-cache set
    for number in range(6):
        case.add(f"req {cycle} {request(0x150000 + 0x1000 * number, tag=number):032x}")
        cycle += 200

    # every walker busy, then key-only misses of both pages wait for one; the walkers come free as
    # the invalidation applies, so that one key-only walk is loading and another starts in that cycle
    for number in range(8):
        case.add(f"req {cycle - 73 + number} {request(0x160000 + 0x1000 * number, tag=0x10 + number):032x}")
    for number in range(4):
        case.add(f"req {cycle + 20 + number} {request(0x150000 + 8 * number, tag=0x20 + number, write=number & 1):032x}")
    case.add(f"req {cycle + 24} {request(0x151000, tag=0x24):032x}")

    # invalidation of the first page while they wait, then the page again
    case.apb_cycle = cycle // 10 + 1
    case.apb_write(0x024, 0x150000)
    case.apb_write(0x028, 0)
    case.apb_write(0x020, 3 | 1 << 8, gap=40)
    case.apb_read(0x004)
    cycle = case.apb_cycle * 10
    for number in range(4):
        case.add(f"req {cycle + number} {request(0x150000 + 0x100 + 8 * number, tag=0x30 + number):032x}")
    case.write(cycle + 400)


def clear_admission(name, opcode, latency, title):
    case = Case(name, title)
    start = case.setup()
    case.add(f"read_latency {latency}")
    frames = [0x1A0C0 + 0x100 * number for number in range(6)]
    for number, frame in enumerate(frames):
        case.map_page(0x1F0000 + 0x1000 * number, frame)
        case.key(frame, access=number)
    for number in range(8):
        case.map_page(0x1E0000 + 0x1000 * number, 0x1E000 + number)
    cycle = start

    # six pages cached, their frames in one key-cache set, so the key of the first page is evicted
    for number in range(6):
        case.add(f"req {cycle + 2 * number} {request(0x1F0000 + 0x1000 * number, tag=number):032x}")
    cycle += 5 * latency + 100

    # every walker busy on a slow walk, so a key-only miss of the first page would wait for one
    for number in range(8):
        case.add(f"req {cycle + number} {request(0x1E0000 + 0x1000 * number, tag=0x10 + number):032x}")

    # the first page moves to a new frame, then the invalidation with reads of that page held on req
    cycle = (cycle // 10 + 2) * 10
    page_entry = PAGE_TABLE * 4096 + (0x1F0000 >> 12 & 0xFF) * 8
    case.add(f"mem_change {cycle} {page_entry:012x} {1 | 0x1B0C7 << 12:016x}")
    case.apb_cycle = cycle // 10
    case.apb_write(0x020, opcode | 1 << 8)
    for number in range(48):
        case.add(f"req {cycle + 20} {request(0x1F0000 + 8 * number, tag=0x40 + number):032x}")

    # status polled until well after the command
    for _ in range(60):
        case.apb_read(0x004, gap=3)
    case.write(case.apb_cycle * 10 + 200)


def departure_pages(case, count):
    frames = [0x1C000 + number for number in range(count)]
    for number, frame in enumerate(frames):
        case.map_page(0x1C0000 + 0x1000 * number, frame)
        case.key(frame, access=9, fetch=1)
    return frames


def translated(number, tag):
    return request(0x1C0000 + 0x1000 * (number % 4) + 8 * (number % 32), tag=tag, access_key=9)


def notice_count(name, fault, title):
    case = Case(name, title)
    contexts = {1: context(), 2: context(valid=0)}
    start = case.setup(functions=(1, 2), contexts=contexts)
    frames = departure_pages(case, 4)
    cycle = start
    for number in range(4):
        case.add(f"req {cycle} {translated(number, number):032x}")
        cycle += 40
    cycle += 100

    # translated reads and refused ones at full rate, out_ready low until the output buffer is full, and
    # a second stall while older requests are still in it
    for number in range(40):
        if number % 3 == 1 and fault == 8:
            word = request(0x1C0000 + 0x1000 * (number % 4), tag=0x10 + number, access_key=3)
        elif number % 3 == 1:
            word = request(0x1C0000 + 0x1000 * (number % 4), function=2, tag=0x10 + number, access_key=9)
        else:
            word = translated(number, 0x10 + number)
        case.add(f"req {cycle + number} {word:032x}")
    case.add(f"out_ready {cycle + 2} 0")
    case.add(f"kcn {cycle + 24} {frames[1]:x} {9 << 3 | 1 << 2 | 1 << 1:x}")
    case.add(f"out_ready {cycle + 60} 1")
    case.add(f"out_ready {cycle + 63} 0")
    case.add(f"out_ready {cycle + 80} 1")
    case.write(cycle + 400)


def notice_count_random():
    case = Case("notice_count_random", "random reads, translated and refused, with out_ready and cpl_ready stalled in "
                                       "bursts and key-change notices among them")
    start = case.setup()
    frames = departure_pages(case, 4)
    rng = random.Random(3)
    cycle = start
    for number in range(4):
        case.add(f"req {cycle} {translated(number, number):032x}")
        cycle += 40

    end = cycle + 1200
    request_cycle = cycle
    tag = 0x10
    while request_cycle < end:
        if rng.random() < 0.4:
            word = request(0x1C0000 + 0x1000 * rng.randrange(4), tag=tag, access_key=3)
        else:
            word = translated(rng.randrange(128), tag)
        case.add(f"req {request_cycle} {word:032x}")
        tag = (tag + 1) & 0x3FF
        request_cycle += 1 if rng.random() < 0.8 else rng.randint(2, 20)
    for port in ("out_ready", "cpl_ready"):
        level_cycle = cycle
        level = 1
        while True:
            level_cycle += rng.randint(1, 60 if level else 40)
            if level_cycle >= end:
                break
            level ^= 1
            case.add(f"{port} {level_cycle} {level}")
        if not level:
            case.add(f"{port} {end} 1")
    notice_cycle = cycle + rng.randint(10, 60)
    while notice_cycle < end:
        key = 9 << 3 | 1 << 2 | rng.randrange(4)
        case.add(f"kcn {notice_cycle} {frames[rng.randrange(4)]:x} {key:x}")
        notice_cycle += rng.randint(40, 160)
    sort_lines(case)
    case.write(end + 600)


def invalidation_count(name, opcode, release, title):
    case = Case(name, title)
    start = case.setup()
    departure_pages(case, 12)
    cycle = start
    for number in range(12):
        case.add(f"req {cycle} {request(0x1C0000 + 0x1000 * number, tag=number, access_key=9):032x}")
        cycle += 30
    cycle = (cycle // 10 + 1) * 10

    # translated and refused reads at full rate, with out_ready low until the output buffer is full, and
    # a second stall while older requests are still in it
    for number in range(40):
        access_key = 3 if number % 3 == 1 else 9
        address = 0x1C0000 + 0x1000 * (number % 12) + 8 * (number % 32)
        case.add(f"req {cycle + number} {request(address, tag=0x20 + number, access_key=access_key):032x}")
    case.add(f"out_ready {cycle + 2} 0")
    case.add(f"out_ready {cycle + release} 1")
    case.add(f"out_ready {cycle + release + 3} 0")
    case.add(f"out_ready {cycle + release + 150} 1")

    # the invalidation during the stall, then status until the end
    case.apb_cycle = cycle // 10 + 3
    case.apb_write(0x024, 0x1C5000)
    case.apb_write(0x028, 0)
    case.apb_write(0x020, opcode | 1 << 8)
    while case.apb_cycle * 10 < cycle + release + 450:
        case.apb_read(0x004, gap=6)
    case.write(case.apb_cycle * 10 + 40)


def invalidation_count_random():
    case = Case("invalidation_count_random", "INV_PAGE commands among translated and refused reads at full rate, with "
                                             "out_ready stalled in random bursts of up to 300 cycles")
    start = case.setup()
    departure_pages(case, 12)
    rng = random.Random(5)
    cycle = start
    for number in range(12):
        case.add(f"req {cycle} {request(0x1C0000 + 0x1000 * number, tag=number, access_key=9):032x}")
        cycle += 30
    cycle = (cycle // 10 + 1) * 10

    end = cycle + 2400
    for number in range(end - cycle):
        access_key = 3 if rng.random() < 0.4 else 9
        address = 0x1C0000 + 0x1000 * rng.randrange(12) + 8 * rng.randrange(32)
        case.add(f"req {cycle + number} {request(address, tag=(0x20 + number) & 0x3FF, access_key=access_key):032x}")
    level_cycle = cycle
    level = 1
    while True:
        level_cycle += rng.randint(1, 300)
        if level_cycle >= end:
            break
        level ^= 1
        case.add(f"out_ready {level_cycle} {level}")
    if not level:
        case.add(f"out_ready {end} 1")

    # three page invalidations while the reads keep coming, and status every 100 ns
    pages = {cycle // 10 + 30: 0x1C5000, cycle // 10 + 100: 0x1C9000, cycle // 10 + 170: 0x1C2000}
    case.apb_cycle = cycle // 10 + 30
    while case.apb_cycle * 10 < end + 400:
        if case.apb_cycle in pages:
            case.apb_write(0x024, pages[case.apb_cycle])
            case.apb_write(0x028, 0)
            case.apb_write(0x020, 3 | 1 << 8, gap=6)
        else:
            case.apb_read(0x004, gap=10)
    sort_lines(case)
    case.write(case.apb_cycle * 10 + 40)


def core_clock_stop(name, lead, title):
    case = Case(name, title)
    start = case.setup()
    case.map_page(0x1D0000, 0x1D000)
    case.map_page(0x1D1000, 0x1D001)
    cycle = start
    case.add(f"req {cycle} {request(0x1D0000, tag=0):032x}")
    cycle += 60

    # core_clk stops with requests streaming, and the core reset asserts while it is stopped
    for number in range(20):
        case.add(f"req {cycle + number} {request(0x1D0000 + 8 * number, tag=1 + number):032x}")
    stop_at = cycle + 10
    reset_at = stop_at + lead
    restart_at = reset_at + 400
    case.add(f"core_clock_stop {stop_at} {restart_at}")
    case.add(f"core_reset {reset_at} {restart_at + 10}")

    # status and a command 50 ns after the assertion, then status while the clock stays stopped
    case.apb_cycle = reset_at // 10 + 5
    case.apb_read(0x004)
    case.apb_write(0x020, 5)
    case.apb_read(0x004)
    case.apb_cycle += 20
    case.apb_read(0x004)

    # clock and reset back, then the context, a command and requests after the sweep
    after = restart_at + 10 + 2 + 256 + 4
    case.apb_cycle = after // 10 + 2
    case.apb_read(0x004)
    case.apb_write(0x020, 1 | 1 << 8, gap=8)
    case.apb_write(0x020, 5, gap=8)
    for _ in range(5):
        case.apb_read(0x004, gap=8)
    cycle = case.apb_cycle * 10 + 20
    for number in range(8):
        case.add(f"req {cycle + number} {request(0x1D1000 + 8 * number, tag=0x20 + number):032x}")
    case.write(cycle + 120)


def main():
    os.makedirs(OUT, exist_ok=True)
    hits()
    miss_then_hits()
    faults()
    notice()
    backpressure()
    invalidation()
    walker_context()
    key_only()
    nine_pages()
    queue_full()
    region_tables()
    resets()
    commands()
    notice_walk()
    bus_errors()
    out_stall()
    join_window()
    inval_during_walk()
    inval_key_only_wait()
    clear_admission("clear_admission_function", 4, 200, "reads of a page whose key was evicted, held on req through "
                                                        "an INV_FUNCTION after the page moved, with every walker busy")
    clear_admission("clear_admission_all", 5, 150, "reads of a page whose key was evicted, held on req through "
                                                   "an INV_ALL after the page moved, with every walker busy")
    notice_count("notice_count_key", 8, "a key-change notice during an out_ stall, with refused reads (fault 8) "
                                        "leaving on cpl_ meanwhile")
    notice_count("notice_count_context", 2, "a key-change notice during an out_ stall, with reads of an invalid "
                                            "context (fault 2) leaving on cpl_ meanwhile")
    notice_count_random()
    invalidation_count("invalidation_count_page", 3, 400, "an INV_PAGE during an out_ stall, with refused reads "
                                                          "leaving on cpl_ once out_ moves again")
    invalidation_count("invalidation_count_function", 4, 800, "an INV_FUNCTION during an out_ stall, with refused "
                                                              "reads leaving on cpl_ once out_ moves again")
    invalidation_count("invalidation_count_all", 5, 500, "an INV_ALL during an out_ stall, with refused reads leaving "
                                                         "on cpl_ once out_ moves again")
    invalidation_count_random()
    core_clock_stop("core_clock_stop_reset", 5, "core_clk stopped, then the core reset asserted, with status and "
                                                "a command on the register port before both come back")
    core_clock_stop("core_reset_clock_stop", 0, "the core reset asserted and core_clk stopped 0.3 ns later, with "
                                                "status and a command on the register port before both come back")


if __name__ == "__main__":
    main()
