// Transaction-level reference model

`ifndef MSHR_REFERENCE_MODEL_SV
`define MSHR_REFERENCE_MODEL_SV

`include "mshr_tb_pkg.svh"

package mshr_reference_pkg;
  import mshr_tb_pkg::*;

  // Earliest edge distance from a request's acceptance to its read on mem_req
  localparam int READ_DISTANCE_MIN = 5;

  typedef struct packed {
    logic [31:0] hash0;
    logic [31:0] hash1;
    logic [3:0]  limit;
    logic [5:0]  tag_base;
  } config_t;

  class request_record;
    int          order_index;
    int          port;
    logic [33:0] line;
    logic [3:0]  word;
    logic [9:0]  tag;
    logic [1:0]  op;
    logic [1:0]  bank;
    longint      accept_edge;
    int          epoch;
    int          generation;
    longint      key;
    bit          answered;
    longint      answer_edge;
    bit          merged;
    bit          last;
  endclass

  class read_record;
    int            version;
    logic [33:0]   line;
    logic [1:0]    bank;
    logic [4:0]    entry;
    bit            prio;
    longint        issue_edge;
    longint        beat1_edge;
    int            beats;
    int            fill_index;
    int            epoch;
    int            generation;
    int            limit;
    longint        key;
    request_record members [$];
    request_record allocator;
    int            last_count;
  endclass

  class mshr_reference;
    config_t       applied;
    config_t       held;
    bit            held_valid;
    longint        held_edge;
    int            epoch;
    int            generation;
    int            read_count;
    int            request_count;
    int            fill_count [BANKS];
    read_record    waiting [BANKS][ENTRY_SLOTS];
    read_record    reads [int];
    read_record    latest_read [longint];
    request_record requests_of [longint][$];
    int            reads_of [longint];
    int            stray_beats;
    int            malformed_beats;
    int            late_merges;
    int            config_packets;
    int            config_applied_count;

    function new();
      epoch = 0;
      generation = 0;
      read_count = 0;
      request_count = 0;
      stray_beats = 0;
      malformed_beats = 0;
      late_merges = 0;
      config_packets = 0;
      config_applied_count = 0;
      reset();
    endfunction

    // Return the block's reset state
    function void reset();
      epoch++;
      generation++;
      applied = '{hash0: 32'd0, hash1: 32'd0, limit: 4'd8, tag_base: 6'd0};
      held = applied;
      held_valid = 0;
      held_edge = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_count[bank] = 0;
        for (int entry = 0; entry < ENTRY_SLOTS; entry++) waiting[bank][entry] = null;
      end
    endfunction

    function int limit_value(logic [3:0] field);
      if (field >= 4'd1 && field <= 4'd8) return int'(field);
      return 8;
    endfunction

    function longint key_of(int epoch_value, int generation_value, logic [1:0] bank, logic [33:0] line);
      longint key;
      key = longint'(line);
      key = key | (longint'(bank) << 34);
      key = key | (longint'(generation_value & 16'hFFFF) << 36);
      key = key | (longint'(epoch_value & 16'hFFF) << 52);
      return key;
    endfunction

    // Predict the bank of a request accepted now
    function logic [1:0] predict_bank(logic [33:0] line);
      return bank_of(line, applied.hash0, applied.hash1);
    endfunction

    // Predict the response data that one read gives a request
    function logic [31:0] predict_data(read_record read, request_record request);
      return memory_word(read.version, request.line, request.word);
    endfunction

    // Take a configuration packet into the held register
    function void config_arrive(logic [255:0] data, longint now);
      held = '{hash0: data[31:0], hash1: data[63:32], limit: data[67:64], tag_base: data[77:72]};
      held_valid = 1;
      held_edge = now;
      config_packets++;
    endfunction

    function int unfilled_reads();
      int count;
      count = 0;
      for (int bank = 0; bank < BANKS; bank++)
        for (int entry = 0; entry < ENTRY_SLOTS; entry++)
          if (waiting[bank][entry] != null) count++;
      return count;
    endfunction

    // Apply a held packet once pe_req_ready shows that it was applied
    function void watch_ready(logic [PORTS-1:0] ready, longint now);
      if (!held_valid) return;
      if (now < held_edge + 2) return;
      if (ready == '0) return;
      if (ready != '1)
        fail($sformatf("configuration applied but pe_req_ready is %04h, not high on every port", ready));
      if (unfilled_reads() != 0)
        fail($sformatf("configuration applied with %0d reads still unfilled", unfilled_reads()));
      applied = held;
      held_valid = 0;
      generation++;
      config_applied_count++;
      $display("edge %0d: configuration applied: hash0 %08h hash1 %08h limit %0d tag base %02h",
               now, applied.hash0, applied.hash1, limit_value(applied.limit), applied.tag_base);
    endfunction

    // Record a request accepted on a port
    function request_record accept(int port, logic [33:0] line, logic [3:0] word, logic [9:0] tag,
                                   logic [1:0] op, longint now);
      request_record request;
      request = new();
      request.order_index = request_count++;
      request.port = port;
      request.line = line;
      request.word = word;
      request.tag = tag;
      request.op = op;
      request.bank = predict_bank(line);
      request.accept_edge = now;
      request.epoch = epoch;
      request.generation = generation;
      request.key = key_of(epoch, generation, request.bank, line);
      request.answered = 0;
      requests_of[request.key].push_back(request);
      return request;
    endfunction

    // Check one read request against the requests that can have allocated it
    function read_record read_issued(logic [33:0] line, logic [12:0] tag, bit prio, longint now);
      read_record read;
      logic [1:0] bank;
      logic [4:0] entry;
      int candidates;
      int prio_matches;
      bank = tag[6:5];
      entry = tag[4:0];
      read = new();
      read.version = read_count++;
      read.line = line;
      read.bank = bank;
      read.entry = entry;
      read.prio = prio;
      read.issue_edge = now;
      read.beats = 0;
      read.fill_index = -1;
      read.epoch = epoch;
      read.generation = generation;
      read.limit = limit_value(applied.limit);
      read.key = key_of(epoch, generation, bank, line);
      read.last_count = 0;
      read.allocator = null;
      reads[read.version & 32'hFFFF] = read;

      if (tag[12:7] != applied.tag_base)
        fail($sformatf("read of line %09h has tag base %02h, expected %02h", line, tag[12:7], applied.tag_base));
      if (bank != predict_bank(line))
        fail($sformatf("read of line %09h names bank %0d, the hash gives bank %0d", line, bank, predict_bank(line)));
      if (waiting[bank][entry] != null)
        fail($sformatf("read of line %09h reuses bank %0d entry %0d, which still waits for line %09h",
                       line, bank, entry, waiting[bank][entry].line));
      waiting[bank][entry] = read;

      if (latest_read.exists(read.key) && latest_read[read.key].beats < 2)
        fail($sformatf("second read of line %09h in bank %0d while the first is unfilled", line, bank));
      latest_read[read.key] = read;

      candidates = 0;
      prio_matches = 0;
      if (requests_of.exists(read.key)) begin
        request_record same_line [$];
        same_line = requests_of[read.key];
        foreach (same_line[index])
          if (same_line[index].accept_edge <= now - READ_DISTANCE_MIN) begin
            candidates++;
            if (same_line[index].op[1] == prio) prio_matches++;
          end
      end
      if (!reads_of.exists(read.key)) reads_of[read.key] = 0;
      reads_of[read.key]++;
      if (candidates < reads_of[read.key])
        fail($sformatf("read of line %09h in bank %0d has no request that missed at least %0d edges before",
                       line, bank, READ_DISTANCE_MIN));
      else if (prio_matches == 0)
        fail($sformatf("read of line %09h has prio %0d, which no request to the line asked for", line, prio));
      return read;
    endfunction

    // Follow fill beats by tag and return the read that a data beat belongs to
    function void fill_beat(logic [7:0] tag, logic [255:0] data, longint now);
      read_record read;
      int beat;
      if (tag == 8'hFF) begin
        config_arrive(data, now);
        return;
      end
      if (tag[7]) begin
        malformed_beats++;
        return;
      end
      read = waiting[tag[6:5]][tag[4:0]];
      if (read == null) begin
        stray_beats++;
        return;
      end
      beat = read.beats;
      for (int word = 0; word < 8; word++)
        if (data[32*word +: 32] != memory_word(read.version, read.line, 4'(8 * beat + word)))
          fail($sformatf("memory model sent wrong data for line %09h beat %0d", read.line, beat));
      read.beats++;
      if (read.beats == 2) begin
        read.beat1_edge = now;
        read.fill_index = fill_count[read.bank]++;
        waiting[read.bank][read.entry] = null;
      end
    endfunction

    // Check the fields of a response and return the read that served it
    function read_record response(request_record request, logic [31:0] data, logic [3:0] status, longint now);
      read_record read;
      int version;
      if (status[3:2] != request.bank)
        fail($sformatf("port %0d tag %03h: status bank %0d, expected %0d", request.port, request.tag,
                       status[3:2], request.bank));
      version = int'(data[31:16]);
      if (!reads.exists(version)) begin
        fail($sformatf("port %0d tag %03h: data %08h comes from no read", request.port, request.tag, data));
        return null;
      end
      read = reads[version];
      if (read.epoch != request.epoch || read.generation != request.generation || read.line != request.line
          || read.bank != request.bank) begin
        fail($sformatf("port %0d tag %03h line %09h: data %08h comes from the read of line %09h bank %0d",
                       request.port, request.tag, request.line, data, read.line, read.bank));
        return null;
      end
      if (read.beats < 2) begin
        fail($sformatf("port %0d tag %03h: response before line %09h filled", request.port, request.tag,
                       request.line));
        return null;
      end
      if (data != predict_data(read, request))
        fail($sformatf("port %0d tag %03h line %09h word %0d: data %08h, expected %08h", request.port,
                       request.tag, request.line, request.word, data, predict_data(read, request)));

      // A request accepted after beat 1 is looked up after the filled edge. Only the ECO revision merges it.
      if (request.accept_edge > read.beat1_edge) begin
        late_merges++;
        if (!eco_revision)
          fail($sformatf("port %0d tag %03h line %09h: accepted at edge %0d, answered from the read whose beat 1 came at edge %0d",
                         request.port, request.tag, request.line, request.accept_edge, read.beat1_edge));
      end
      request.merged = status[1];
      request.last = status[0];
      read.members.push_back(request);
      if (!status[1]) begin
        if (read.allocator != null)
          fail($sformatf("line %09h read %0d: merged clear on port %0d tag %03h and on port %0d tag %03h",
                         read.line, read.version, read.allocator.port, read.allocator.tag, request.port,
                         request.tag));
        else begin
          read.allocator = request;
          if (read.prio != request.op[1])
            fail($sformatf("line %09h: read prio %0d, allocating request has op %02b", read.line, read.prio,
                           request.op));
          if (request.accept_edge > read.issue_edge - READ_DISTANCE_MIN)
            fail($sformatf("line %09h: allocating request accepted at edge %0d, read sent at edge %0d",
                           read.line, request.accept_edge, read.issue_edge));
        end
      end
      if (status[0]) read.last_count++;
      return read;
    endfunction

    // Check every read of the current epoch once traffic has ended
    function void finish();
      int checked;
      checked = 0;
      foreach (reads[version])
        if (reads[version].epoch == epoch) begin
          check_read(reads[version]);
          checked++;
        end
      $display("reference model: %0d reads checked, %0d configuration packets, %0d applied, %0d stray and %0d malformed beats",
               checked, config_packets, config_applied_count, stray_beats, malformed_beats);
      if (eco_revision) $display("reference model: %0d late merges", late_merges);
    endfunction

    // Check one read once its responses are all in
    function void check_read(read_record read);
      if (read.beats < 2)
        fail($sformatf("read of line %09h (bank %0d entry %0d) never filled", read.line, read.bank, read.entry));
      if (read.members.size() > read.limit)
        fail($sformatf("line %09h read %0d served %0d requests, limit %0d", read.line, read.version,
                       read.members.size(), read.limit));
      if (read.members.size() > 0 && read.last_count != 1)
        fail($sformatf("line %09h read %0d: %0d responses carry last", read.line, read.version,
                       read.last_count));
      foreach (read.members[index]) begin
        request_record member;
        member = read.members[index];
        foreach (read.members[other]) begin
          if (read.members[other].port == member.port) begin
            if (member.last && read.members[other].order_index > member.order_index)
              fail($sformatf("line %09h: last on port %0d tag %03h, but a later request of that port merged",
                             read.line, member.port, member.tag));
            if (member == read.allocator && read.members[other].order_index < member.order_index)
              fail($sformatf("line %09h: merged clear on port %0d tag %03h, but an earlier request merged",
                             read.line, member.port, member.tag));
          end
        end
      end
      if (read.allocator == null && !prefetch_before(read))
        fail($sformatf("line %09h read %0d: no response has merged clear and no prefetch allocated it",
                       read.line, read.version));
    endfunction

    function bit prefetch_before(read_record read);
      request_record same_line [$];
      if (!requests_of.exists(read.key)) return 0;
      same_line = requests_of[read.key];
      foreach (same_line[index]) begin
        request_record request;
        request = same_line[index];
        if (request.op[0] && request.op[1] == read.prio && request.accept_edge <= read.issue_edge - READ_DISTANCE_MIN)
          return 1;
      end
      return 0;
    endfunction

    // Count the reads of one line in the current epoch
    function int reads_of_line(logic [33:0] line);
      int count;
      count = 0;
      foreach (reads[version])
        if (reads[version].epoch == epoch && reads[version].line == line) count++;
      return count;
    endfunction
  endclass

endpackage

`endif
