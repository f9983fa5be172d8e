// Logic of the ECO edit
// Ports carry the flattened RTL names of the signals that they are bound to. The output
// row_valid_kept has no RTL name: it stands in for the row register where the routed gates fold
// row_move into larger cells. A port next:REGISTER reads the register's present next state, and
// d:REGISTER drives its data pin, and not:SIGNAL reads a signal's complement, which the routed
// flops give at their QN pins.
module mshr_bank_eco_patch (
  input  wire [31:0]  \u_lookup.filled_q ,
  input  wire [127:0] \not:u_lookup.count_q ,
  input  wire [9:0]   \u_lookup.retire_entry ,
  input  wire         \u_lookup.final_row_waiting ,
  input  wire         \u_sequencer.subentry_write ,
  input  wire [4:0]   \u_sequencer.subentry_write_entry ,
  input  wire [9:0]   \u_sequencer.slot_entry_q ,
  input  wire         \u_sequencer.row_slot_q ,
  input  wire         \u_sequencer.row_valid_q ,
  input  wire         \u_sequencer.row_retire_q ,
  input  wire [7:0]   \u_sequencer.slot_count_q ,
  input  wire         \u_sequencer.rst_n ,
  input  wire         \next:u_sequencer.drain_slot_q ,
  input  wire [1:0]   \next:u_sequencer.drain_row_q ,
  output wire [31:0]  \u_lookup.retiring_onehot ,
  output wire [1:0]   \u_sequencer.write_pending ,
  output wire         \u_sequencer.reissue ,
  output wire         \u_sequencer.row_valid_kept ,
  output wire         \d:u_sequencer.drain_slot_q ,
  output wire [1:0]   \d:u_sequencer.drain_row_q 
);

  // Mark filled entries with no subentry and the entry whose final row waits
  genvar i;
  for (i = 0; i < 32; i = i + 1) begin : g_entry
    assign \u_lookup.retiring_onehot [i] = (\u_lookup.filled_q [i] & (\not:u_lookup.count_q [4*i+3:4*i] == 4'hf))
                                          | (\u_lookup.final_row_waiting & (\u_lookup.retire_entry [9:5] == i));
  end

  // Compare the subentry write register with each line register
  assign \u_sequencer.write_pending [0] = \u_sequencer.subentry_write
                                        & (\u_sequencer.subentry_write_entry == \u_sequencer.slot_entry_q [4:0]);
  assign \u_sequencer.write_pending [1] = \u_sequencer.subentry_write
                                        & (\u_sequencer.subentry_write_entry == \u_sequencer.slot_entry_q [9:5]);
  assign \u_sequencer.reissue = \u_sequencer.row_valid_q & \u_sequencer.row_retire_q
                              & \u_sequencer.write_pending [\u_sequencer.row_slot_q ];

  // Drop the row in the read stage for a reissue
  assign \u_sequencer.row_valid_kept = \u_sequencer.row_valid_q & ~\u_sequencer.reissue ;

  // Drain the reissued row next, behind the reset
  wire [3:0] reissue_count = \u_sequencer.row_slot_q ? \u_sequencer.slot_count_q [7:4] : \u_sequencer.slot_count_q [3:0];
  wire [3:0] reissue_last = reissue_count - 4'd1;
  wire       restart = \u_sequencer.rst_n & \u_sequencer.reissue ;

  assign \d:u_sequencer.drain_slot_q = restart ? \u_sequencer.row_slot_q : \next:u_sequencer.drain_slot_q ;
  assign \d:u_sequencer.drain_row_q = restart ? reissue_last[2:1] : \next:u_sequencer.drain_row_q ;

endmodule
