package fd_model_pkg;

  import fd_code_pkg::*;

  localparam int GROUP_SLOTS = 16;      // ring of logical check groups
  localparam int POSITION_SLOTS = 8;    // ring of window positions

  // Transaction-level decoder. One call of take() is one step of every agent.
  class fd_model;
    int units;

    // configuration by slot
    int schedule_slot [$];
    logic [11:0] schedule_unit [$];
    logic [9:0] schedule_fallback [$];

    // window state
    logic [63:0] groups [GROUP_SLOTS * ROWS];
    logic [63:0] decision [POSITION_SLOTS * COLUMNS];
    logic [63:0] received [POSITION_SLOTS * COLUMNS];
    bit aligned;
    int slot;
    int column;
    logic [11:0] unit_threshold;
    logic [9:0] fallback_threshold;
    int group_weight;
    int bit_weight;

    // results
    logic [63:0] beat_data [$];
    bit beat_last [$];
    logic [9:0] beat_weight [$];
    bit position_fallback [$];
    logic [9:0] position_weight [$];
    longint flips [5];
    int framing_errors;
    int positions_retired;
    int fallbacks;
    int words_dropped;
    int words_taken;

    function new(input int units);
      this.units = units;
      clear();
    endfunction

    function void clear();
      schedule_slot.delete();
      schedule_unit.delete();
      schedule_fallback.delete();
      foreach (groups[i]) groups[i] = '0;
      foreach (decision[i]) decision[i] = '0;
      foreach (received[i]) received[i] = '0;
      aligned = 0;
      slot = 0;
      column = 0;
      unit_threshold = '0;
      fallback_threshold = '0;
      group_weight = 0;
      bit_weight = 0;
      beat_data.delete();
      beat_last.delete();
      beat_weight.delete();
      position_fallback.delete();
      position_weight.delete();
      foreach (flips[k]) flips[k] = 0;
      framing_errors = 0;
      positions_retired = 0;
      fallbacks = 0;
      words_dropped = 0;
      words_taken = 0;
    endfunction

    // A later entry for the same slot replaces the earlier one.
    function void set_config(input int from_slot, input logic [11:0] unit_value, input logic [9:0] fallback_value);
      while (schedule_slot.size() > 0 && schedule_slot[$] >= from_slot) begin
        void'(schedule_slot.pop_back());
        void'(schedule_unit.pop_back());
        void'(schedule_fallback.pop_back());
      end
      schedule_slot.push_back(from_slot);
      schedule_unit.push_back(unit_value);
      schedule_fallback.push_back(fallback_value);
    endfunction

    function int threshold(input int unit);
      return int'(unit_threshold[3 * unit - 1 -: 3]);
    endfunction

    function void take(input logic [63:0] word, input bit last);
      if (!aligned) begin
        words_dropped++;
        if (last) aligned = 1;
        return;
      end
      if (column == 0) start_slot();
      if (last != (column == COLUMNS - 1)) framing_errors++;
      step(word);
      words_taken++;
      column++;
      if (column == COLUMNS) begin
        finish_slot();
        column = 0;
        slot++;
      end
    endfunction

    // SLOT START
    function void start_slot();
      int newest;
      unit_threshold = '0;
      fallback_threshold = '0;
      foreach (schedule_slot[i]) begin
        if (schedule_slot[i] <= slot) begin
          unit_threshold = schedule_unit[i];
          fallback_threshold = schedule_fallback[i];
        end
      end
      newest = (slot + 2) % GROUP_SLOTS;
      for (int r = 0; r < ROWS; r++) groups[newest * ROWS + r] = '0;
      group_weight = 0;
      bit_weight = 0;
    endfunction

    // ONE STEP OF EVERY AGENT
    function void step(input logic [63:0] word);
      int row;
      int base;
      logic [63:0] update [8];
      logic [63:0] new_decision [5];
      row = column % ROWS;
      base = slot - units;
      foreach (update[i]) update[i] = '0;

      // ingest
      for (int offset = 0; offset < 3; offset++)
        update[slot + offset - base] ^= rotate_left(word, shift(offset, column));

      // units decide on the state before this step
      for (int unit = 1; unit <= units; unit++) begin
        int position;
        int counted;
        int limit;
        logic [63:0] aligned_word [3];
        logic [63:0] current;
        logic [63:0] disagree;
        logic [63:0] mask;
        new_decision[unit] = '0;
        if (slot < unit) continue;
        position = slot - unit;
        limit = (unit < 3) ? unit : 3;
        counted = 0;
        for (int offset = 0; offset < 3; offset++) begin
          aligned_word[offset] = '0;
          if (offset < limit && position + offset >= 2) begin
            aligned_word[offset] = rotate_right(groups[((position + offset) % GROUP_SLOTS) * ROWS + row], shift(offset, column));
            counted++;
          end
        end
        current = decision[(position % POSITION_SLOTS) * COLUMNS + column];
        disagree = current ^ received[(position % POSITION_SLOTS) * COLUMNS + column];
        mask = '0;
        for (int b = 0; b < 64; b++) begin
          int unsatisfied;
          unsatisfied = int'(aligned_word[0][b]) + int'(aligned_word[1][b]) + int'(aligned_word[2][b]);
          mask[b] = (unsatisfied + int'(disagree[b])) > threshold(unit);
          if (unit == units) begin
            int after;
            after = mask[b] ? counted - unsatisfied : unsatisfied;
            if (after >= 2) bit_weight++;
          end
        end
        new_decision[unit] = current ^ mask;
        flips[unit] += $countones(mask);
        for (int offset = 0; offset < 3; offset++)
          update[position + offset - base] ^= rotate_left(mask, shift(offset, column));

        // retire beat
        if (unit == units) begin
          if (column >= COLUMNS - ROWS)
            group_weight += $countones(groups[(position % GROUP_SLOTS) * ROWS + row] ^ mask);
          beat_data.push_back(current ^ mask);
          beat_last.push_back(column == COLUMNS - 1);
          beat_weight.push_back('0);
        end
      end

      // apply every update
      decision[(slot % POSITION_SLOTS) * COLUMNS + column] = word;
      received[(slot % POSITION_SLOTS) * COLUMNS + column] = word;
      for (int unit = 1; unit <= units; unit++)
        if (slot >= unit) decision[((slot - unit) % POSITION_SLOTS) * COLUMNS + column] = new_decision[unit];
      for (int i = 0; i < units + 3; i++)
        if (base + i >= 0) groups[((base + i) % GROUP_SLOTS) * ROWS + row] ^= update[i];
    endfunction

    // RETIRE
    function void finish_slot();
      int total;
      logic [9:0] weight;
      bit fallback;
      if (slot < units) return;
      total = group_weight + bit_weight;
      weight = (total > 1023) ? 10'd1023 : 10'(total);
      fallback = (weight > fallback_threshold) || (slot - units < 2);
      beat_weight[$] = weight;
      position_weight.push_back(weight);
      position_fallback.push_back(fallback);
      positions_retired++;
      if (fallback) fallbacks++;
    endfunction
  endclass

endpackage
