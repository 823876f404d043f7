`timescale 1ns/1ps

// Reference model of the accumulator as seen at its ports
package ska_model_pkg;

  localparam int SLOTS = 32;
  localparam int LANES = 8;
  localparam logic [7:0] RECORD_TAG = 8'hA5;

  typedef enum int {
    IN_BLOCK,
    IN_L2,
    SENT,
    DROPPED
  } record_state_e;

  typedef struct {
    logic [23:0] key;
    logic [63:0] payload;
    int key_index;
    longint accept_cycle;
    record_state_e state;
    bit spilled;
  } record_t;

  typedef struct {
    logic [23:0] key;
    int count;
    bit spilled;
    longint first_beat_cycle;
    longint last_accept_cycle;
    longint end_cycle;
  } group_t;

  // xorshift generator, so a seed gives the same run on every simulator
  class ska_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] word();
      return next();
    endfunction
  endclass

  class ska_model;
    record_t records[int];
    bit live[int];
    int key_records[logic [23:0]];
    int key_live[logic [23:0]];

    // counters for the summary
    longint records_in;
    longint records_sent;
    longint records_dropped;
    longint groups_out;
    longint full_groups;
    longint partial_groups;
    longint spill_chunks;
    longint spill_lines;
    longint refill_lines;
    longint cut_groups;

    // group being received on the east port
    bit group_open;
    int beat_index;
    logic [23:0] group_key;
    int group_count;
    int group_numbers[$];
    longint group_first_cycle;

    // chunk being written on l2w
    bit chunk_open;
    logic [23:0] chunk_key;
    int chunk_records;
    int chunk_lines;
    bit chunk_last_full;

    group_t completed[$];
    string failures[$];

    function new();
      records_in = 0;
      records_sent = 0;
      records_dropped = 0;
      groups_out = 0;
      full_groups = 0;
      partial_groups = 0;
      spill_chunks = 0;
      spill_lines = 0;
      refill_lines = 0;
      cut_groups = 0;
      group_open = 0;
      beat_index = 0;
      group_key = '0;
      group_count = 0;
      group_first_cycle = 0;
      chunk_open = 0;
      chunk_key = '0;
      chunk_records = 0;
      chunk_lines = 0;
      chunk_last_full = 0;
    endfunction

    static function logic [63:0] make_payload(logic [23:0] key, int number);
      return {RECORD_TAG, key, number[31:0]};
    endfunction

    function void fail(string message);
      failures.push_back(message);
    endfunction

    function int outstanding();
      return live.num();
    endfunction

    function int outstanding_of(logic [23:0] key);
      if (!key_live.exists(key)) begin
        return 0;
      end
      return key_live[key];
    endfunction

    // Looks a payload up and returns its number number, or -1 after a failure.
    function int find(logic [63:0] payload, string where);
      int number;
      number = int'(payload[31:0]);
      if (payload[63:56] != RECORD_TAG || !records.exists(number)) begin
        fail($sformatf("%s: payload %016h is no record that was accepted", where, payload));
        return -1;
      end
      if (records[number].payload != payload) begin
        fail($sformatf("%s: payload %016h differs from record %0d (%016h)", where, payload,
                       number, records[number].payload));
        return -1;
      end
      return number;
    endfunction

    function void release_record(int number, record_state_e state);
      logic [23:0] key;
      key = records[number].key;
      records[number].state = state;
      live.delete(number);
      key_live[key]--;
    endfunction

    // west port
    function void accept(logic [63:0] payload, logic [23:0] key, longint cycle);
      int number;
      record_t record;
      number = int'(payload[31:0]);
      if (records.exists(number)) begin
        fail($sformatf("record %0d accepted twice", number));
        return;
      end
      if (!key_records.exists(key)) begin
        key_records[key] = 0;
        key_live[key] = 0;
      end
      record.key = key;
      record.payload = payload;
      record.key_index = key_records[key];
      record.accept_cycle = cycle;
      record.state = IN_BLOCK;
      record.spilled = 0;
      records[number] = record;
      live[number] = 1;
      key_records[key]++;
      key_live[key]++;
      records_in++;
    endfunction

    // east port, one transferred beat
    function void beat(logic [535:0] data, logic [5:0] count, logic last, longint present_cycle,
                       longint cycle);
      logic [23:0] key;
      int expected_beats;
      key = data[535:512];
      if (!group_open) begin
        if (count < 1 || count > SLOTS) begin
          fail($sformatf("group of key %06h has out_count %0d", key, count));
          return;
        end
        group_open = 1;
        beat_index = 0;
        group_key = key;
        group_count = count;
        group_numbers.delete();
        group_first_cycle = present_cycle;
      end else begin
        if (key != group_key || count != group_count) begin
          fail($sformatf("beat %0d of a group changed key or count: %06h/%0d after %06h/%0d",
                         beat_index, key, count, group_key, group_count));
          return;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        int slot;
        logic [63:0] payload;
        int number;
        slot = LANES * beat_index + lane;
        payload = data[64 * lane +: 64];
        if (slot >= group_count) begin
          if (payload != 0) begin
            fail($sformatf("group %06h count %0d: lane %0d of beat %0d is %016h, not zero",
                           group_key, group_count, lane, beat_index, payload));
          end
          continue;
        end
        number = find(payload, $sformatf("group %06h slot %0d", group_key, slot));
        if (number < 0) begin
          continue;
        end
        if (records[number].key != group_key) begin
          fail($sformatf("record %0d of key %06h is in a group of key %06h", number,
                         records[number].key, group_key));
          continue;
        end
        if (records[number].state != IN_BLOCK) begin
          fail($sformatf("record %0d of key %06h left again (state %s)", number, group_key,
                         records[number].state.name()));
          continue;
        end
        release_record(number, SENT);
        records_sent++;
        group_numbers.push_back(number);
      end

      expected_beats = (group_count + LANES - 1) / LANES;
      if (last != (beat_index == expected_beats - 1)) begin
        fail($sformatf("group %06h count %0d: out_last is %0d on beat %0d of %0d", group_key,
                       group_count, last, beat_index, expected_beats));
        return;
      end
      if (last) begin
        finish_group(cycle);
      end else begin
        beat_index++;
      end
    endfunction

    function void finish_group(longint cycle);
      group_t group;
      bit spilled;
      longint last_accept;
      spilled = 0;
      last_accept = 0;
      foreach (group_numbers[i]) begin
        record_t record;
        record = records[group_numbers[i]];
        spilled |= record.spilled;
        if (record.accept_cycle > last_accept) begin
          last_accept = record.accept_cycle;
        end
      end

      // direct groups keep arrival order, and a bin holds a run of its key
      if (!spilled) begin
        for (int i = 1; i < group_numbers.size(); i++) begin
          int previous;
          int current;
          previous = records[group_numbers[i - 1]].key_index;
          current = records[group_numbers[i]].key_index;
          if (current != previous + 1) begin
            fail($sformatf("group %06h: slot %0d holds the key's record %0d after record %0d",
                           group_key, i, current, previous));
            break;
          end
        end
      end

      group.key = group_key;
      group.count = group_count;
      group.spilled = spilled;
      group.first_beat_cycle = group_first_cycle;
      group.last_accept_cycle = last_accept;
      group.end_cycle = cycle;
      completed.push_back(group);
      groups_out++;
      if (group_count == SLOTS) begin
        full_groups++;
      end else begin
        partial_groups++;
      end
      group_open = 0;
    endfunction

    // l2w, one accepted line of a chunk
    function void spill_line(int line, logic [511:0] data);
      bit ended;
      int in_line;
      if (line == 0) begin
        chunk_open = 1;
        chunk_records = 0;
        chunk_lines = 0;
        chunk_last_full = 1;
        chunk_key = 'x;
        spill_chunks++;
      end else if (!chunk_open || line != chunk_lines || !chunk_last_full) begin
        fail($sformatf("spill line %0d does not continue a chunk (%0d lines, last full %0d)",
                       line, chunk_lines, chunk_last_full));
        return;
      end
      spill_lines++;
      chunk_lines++;
      ended = 0;
      in_line = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] payload;
        int number;
        payload = data[64 * lane +: 64];
        if (payload == 0) begin
          ended = 1;
          continue;
        end
        if (ended) begin
          fail($sformatf("spill line %0d: lane %0d holds a record after an empty lane", line, lane));
          return;
        end
        number = find(payload, $sformatf("spill line %0d lane %0d", line, lane));
        if (number < 0) begin
          return;
        end
        if (chunk_records == 0) begin
          chunk_key = records[number].key;
        end else if (records[number].key != chunk_key) begin
          fail($sformatf("chunk of key %06h also holds record %0d of key %06h", chunk_key,
                         number, records[number].key));
          return;
        end
        if (records[number].state != IN_BLOCK) begin
          fail($sformatf("record %0d spilled while %s", number, records[number].state.name()));
          return;
        end
        records[number].state = IN_L2;
        records[number].spilled = 1;
        chunk_records++;
        in_line++;
      end
      if (in_line == 0) begin
        fail($sformatf("spill line %0d holds no record", line));
      end
      if (chunk_records >= SLOTS) begin
        fail($sformatf("chunk of key %06h holds %0d records", chunk_key, chunk_records));
      end
      chunk_last_full = (in_line == LANES);
    endfunction

    // l2r, one returned line
    function void refill_line(logic [511:0] data);
      refill_lines++;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] payload;
        int number;
        payload = data[64 * lane +: 64];
        if (payload == 0) begin
          continue;
        end
        number = find(payload, $sformatf("returned line lane %0d", lane));
        if (number < 0) begin
          return;
        end
        if (records[number].state != IN_L2) begin
          fail($sformatf("record %0d returned from the L2 while %s", number,
                         records[number].state.name()));
          return;
        end
        records[number].state = IN_BLOCK;
      end
    endfunction

    // Called when the core logic enters reset: every record inside is lost.
    function void core_reset();
      int numbers[$];
      foreach (live[number]) begin
        numbers.push_back(number);
      end
      foreach (numbers[i]) begin
        release_record(numbers[i], DROPPED);
        records_dropped++;
      end
      if (group_open) begin
        cut_groups++;
      end
      group_open = 0;
      chunk_open = 0;
    endfunction

    function string describe_outstanding(int most);
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (live[number]) begin
        if (shown == most) begin
          break;
        end
        text = {text, $sformatf(" [record %0d key %06h index %0d accepted %0d %s%s]", number,
                                records[number].key, records[number].key_index,
                                records[number].accept_cycle, records[number].state.name(),
                                records[number].spilled ? " spilled" : "")};
        shown++;
      end
      return text;
    endfunction

    function string summary();
      string text;
      text = $sformatf("records in %0d, sent %0d, dropped %0d; groups out %0d (full %0d, ",
                       records_in, records_sent, records_dropped, groups_out, full_groups);
      return {text, $sformatf("partial %0d, cut %0d); spills %0d chunks in %0d lines; refills %0d lines",
                              partial_groups, cut_groups, spill_chunks, spill_lines, refill_lines)};
    endfunction
  endclass

endpackage
