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
  logic notice_ok;
  logic fill_ok;
  logic replay_ok;
  logic drain_ok;

  assign open = slot_free & ~sweep_active;

  // a fill or replay is held back while a notice is at kr or kc, because its
  // key was taken from the walker before the walker saw the notice
  assign notice_ok = notice_pending & alloc_room;
  assign fill_ok = key_fill_valid & alloc_room & ~notice_block;
  assign replay_ok = replay_available & replay_room & ~notice_block;
  assign drain_ok = (kwb_count != 4'd0);

  // fixed priority: notice, fill, replay, drain
  assign notice_grant = open & notice_ok;
  assign fill_grant = open & ~notice_ok & fill_ok;
  assign replay_grant = open & ~notice_ok & ~fill_ok & replay_ok;
  assign drain_grant = open & ~notice_ok & ~fill_ok & ~replay_ok & drain_ok;
  assign alloc_grant = notice_grant | fill_grant;

  // early selects for the key-cache address, independent of the slot and the room
  assign notice_candidate = notice_pending;
  assign fill_candidate = key_fill_valid & ~notice_block;

  assign demand = 7'(kwb_count) + 7'(notice_pending) + 7'(key_fill_valid) + 7'(replay_ready_count);
  assign served = notice_grant | fill_grant | replay_grant | drain_grant;

endmodule
