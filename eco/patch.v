// Logic of the ECO edit
// Ports carry the flattened RTL names of the signals that they are bound to. The output
// row_valid_kept has no RTL name: it stands in for the row register where the routed gates fold
// row_move into larger cells. A port next:REGISTER reads the register's present next state, and
// d:REGISTER drives its data pin. A port not:SIGNAL carries the signal's complement, which the
// routed flops give at their QN pins, and base:SIGNAL reads the routed net of the signal's base
// function. The patch reads each register in the polarity of its flop and writes retiring_onehot
// in the polarity that the merge and park qualifiers read, so the edit needs no inverter there.
module mshr_bank_eco_patch (
  input  wire [31:0]  \u_lookup.filled_q ,
  input  wire [127:0] \not:u_lookup.count_q ,
  input  wire [9:0]   \not:u_lookup.retire_entry ,
  input  wire         \u_lookup.final_row_waiting ,
  input  wire         \not:u_sequencer.subentry_write ,
  input  wire [4:0]   \not:u_sequencer.subentry_write_entry ,
  input  wire [9:0]   \not:u_sequencer.slot_entry_q ,
  input  wire         \not:u_sequencer.row_slot_q ,
  input  wire         \u_sequencer.row_valid_q ,
  input  wire         \u_sequencer.row_retire_q ,
  input  wire [7:0]   \not:u_sequencer.slot_count_q ,
  input  wire         \not:u_sequencer.drain_slot_q ,
  input  wire         \u_sequencer.rst_n ,
  input  wire         \base:u_sequencer.drain_issue ,
  input  wire         \next:u_sequencer.drain_slot_q ,
  input  wire [1:0]   \next:u_sequencer.drain_row_q ,
  output wire [31:0]  \not:u_lookup.retiring_onehot ,
  output wire [1:0]   \u_sequencer.write_pending ,
  output wire         \u_sequencer.reissue ,
  output wire         \u_sequencer.row_valid_kept ,
  output wire         \u_sequencer.drain_issue ,
  output wire         \d:u_sequencer.drain_slot_q ,
  output wire [1:0]   \d:u_sequencer.drain_row_q 
);

  // Decode the entry of the final row in two groups of bits
  wire [3:0] waiting_high;
  wire [7:0] entry_low;
  genvar i;
  for (i = 0; i < 4; i = i + 1) begin : g_high
    assign waiting_high[i] = \u_lookup.final_row_waiting & (\not:u_lookup.retire_entry [9:8] == 3 - i);
  end
  for (i = 0; i < 8; i = i + 1) begin : g_low
    assign entry_low[i] = \not:u_lookup.retire_entry [7:5] == 7 - i;
  end

  // Mark filled entries with no subentry and the entry whose final row waits
  // The two cells of each entry are instantiated, since mapping decodes each entry in a cell of
  // its own where one AND-OR-invert cell can take both groups.
  for (i = 0; i < 32; i = i + 1) begin : g_entry
    wire filled_empty;
    AND5x1_ASAP7_75t_R u_filled_empty (
      .A(\u_lookup.filled_q [i]),
      .B(\not:u_lookup.count_q [4*i]),
      .C(\not:u_lookup.count_q [4*i+1]),
      .D(\not:u_lookup.count_q [4*i+2]),
      .E(\not:u_lookup.count_q [4*i+3]),
      .Y(filled_empty)
    );
    AOI21x1_ASAP7_75t_R u_not_retiring (
      .A1(waiting_high[i / 8]),
      .A2(entry_low[i % 8]),
      .B(filled_empty),
      .Y(\not:u_lookup.retiring_onehot [i])
    );
  end

  // Compare the subentry write register with each line register, complement with complement
  wire row_slot = ~\not:u_sequencer.row_slot_q ;
  wire subentry_write = ~\not:u_sequencer.subentry_write ;
  assign \u_sequencer.write_pending [0] = subentry_write
    & (\not:u_sequencer.subentry_write_entry == \not:u_sequencer.slot_entry_q [4:0]);
  assign \u_sequencer.write_pending [1] = subentry_write
    & (\not:u_sequencer.subentry_write_entry == \not:u_sequencer.slot_entry_q [9:5]);
  assign \u_sequencer.reissue = \u_sequencer.row_valid_q & \u_sequencer.row_retire_q
    & \u_sequencer.write_pending [row_slot];

  // Drop the row in the read stage for a reissue
  assign \u_sequencer.row_valid_kept = \u_sequencer.row_valid_q & ~\u_sequencer.reissue ;

  // Read no row of an entry with a write pending, nor in the cycle of a reissue
  assign \u_sequencer.drain_issue = \base:u_sequencer.drain_issue & ~\u_sequencer.reissue
    & ~\u_sequencer.write_pending [~\not:u_sequencer.drain_slot_q ];

  // Drain the reissued row next, behind the reset
  wire [3:0] reissue_count = ~(row_slot ? \not:u_sequencer.slot_count_q [7:4] : \not:u_sequencer.slot_count_q [3:0]);
  wire [3:0] reissue_last = reissue_count - 4'd1;
  wire       restart = \u_sequencer.rst_n & \u_sequencer.reissue ;

  assign \d:u_sequencer.drain_slot_q = restart ? row_slot : \next:u_sequencer.drain_slot_q ;
  assign \d:u_sequencer.drain_row_q = restart ? reissue_last[2:1] : \next:u_sequencer.drain_row_q ;

endmodule
