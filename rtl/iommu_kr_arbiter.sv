module iommu_kr_arbiter (
  input  logic       slot_free,
  input  logic       sweep_active,

  input  logic [3:0] kwb_count,
  input  logic       notice_pending,
  input  logic       key_fill_valid,
  input  logic       replay_available,
  input  logic [5:0] replay_ready_count,

  input  logic       replay_room,
  input  logic       alloc_room,
  input  logic       notice_block,

  output logic       notice_grant,
  output logic       fill_grant,
  output logic       replay_grant,
  output logic       drain_grant,
  output logic       alloc_grant,
  output logic       notice_candidate,
  output logic       fill_candidate,

  output logic [6:0] demand,
  output logic       served
);

  logic open;
  logic fill_waiting;
  logic replay_waiting;
  logic alloc_waiting;
  logic notice_open;
  logic fill_open;
  logic replay_open;
  logic drain_open;
  logic alloc_ok;
  logic replay_ok;

  assign open = slot_free & ~sweep_active;

  // a fill or replay is held back while a notice is at kr or kc, because its
  // key was taken from the walker before the walker saw the notice
  assign fill_waiting = key_fill_valid & ~notice_block;
  assign replay_waiting = replay_available & ~notice_block;
  assign alloc_waiting = notice_pending | fill_waiting;

  // fixed priority: notice, fill, replay, drain
  // Everything but the two rooms is settled from registers first, so that each
  // room reaches a grant through one gate.
  assign notice_open = open & notice_pending;
  assign fill_open = open & ~notice_pending & fill_waiting;
  assign replay_open = open & replay_waiting;
  assign drain_open = open & (kwb_count != 4'd0);
  assign alloc_ok = alloc_room & alloc_waiting;
  assign replay_ok = replay_room & replay_waiting;

  assign notice_grant = notice_open & alloc_room;
  assign fill_grant = fill_open & alloc_room;
  assign replay_grant = replay_open & ~alloc_ok & replay_room;
  assign drain_grant = drain_open & ~alloc_ok & ~replay_ok;
  assign alloc_grant = notice_grant | fill_grant;

  // early selects for the key-cache address, independent of the slot and the room
  assign notice_candidate = notice_pending;
  assign fill_candidate = fill_waiting;

  assign demand = 7'(kwb_count) + 7'(notice_pending) + 7'(key_fill_valid) + 7'(replay_ready_count);
  assign served = open & (alloc_ok | replay_ok | (kwb_count != 4'd0));

endmodule
