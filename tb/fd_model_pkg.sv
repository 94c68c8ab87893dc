package fd_model_pkg;

  import fd_code_pkg::*;

  localparam int GROUP_SLOTS = 16;      // ring of logical check groups
  localparam int POSITION_SLOTS = 8;    // ring of window positions

  // Transaction-level decoder. One call of take() is one step of every agent.
  class fd_model;
    int units;
    int last_step;

    // configuration by slot
    int schedule_slot [$];
    logic [11:0] schedule_unit [$];
    logic [9:0] schedule_fallback [$];

    // window state
    logic [63:0] groups [GROUP_SLOTS * ROWS];
    logic [63:0] decision [POSITION_SLOTS * COLUMNS];
    logic [63:0] received [POSITION_SLOTS * COLUMNS];
    bit aligned;
    bit misframed;                      // the position in progress has a misframed word
    int slot;
    int column;
    logic [11:0] unit_threshold;
    logic [9:0] fallback_threshold;
    int group_weight;
    int bit_weight;
    int difference;                     // retiring bits that differ from the received bits

    // results
    logic [63:0] beat_data [$];
    bit beat_last [$];
    logic [9:0] beat_weight [$];
    bit position_fallback [$];
    logic [9:0] position_weight [$];
    int position_difference [$];
    longint flips [5];
    int framing_errors;
    int positions_retired;
    int fallbacks;
    logic [31:0] corrected_bits;
    int words_dropped;
    int words_taken;
    int merges_group_one;               // ingest and unit 1 on one row of group 1
    int merges_group_two;               // ingest, units 1 and 2 on one row of group 2
    int merges_group_one_early;         // the same before block 7
    int merges_group_two_early;

    function new(input int units);
      this.units = units;
      last_step = COLUMNS - 1;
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
      misframed = 0;
      slot = 0;
      column = 0;
      unit_threshold = '0;
      fallback_threshold = '0;
      group_weight = 0;
      bit_weight = 0;
      difference = 0;
      beat_data.delete();
      beat_last.delete();
      beat_weight.delete();
      position_fallback.delete();
      position_weight.delete();
      position_difference.delete();
      foreach (flips[k]) flips[k] = 0;
      framing_errors = 0;
      positions_retired = 0;
      fallbacks = 0;
      corrected_bits = '0;
      words_dropped = 0;
      words_taken = 0;
      merges_group_one = 0;
      merges_group_two = 0;
      merges_group_one_early = 0;
      merges_group_two_early = 0;
    endfunction

    // The model relies on these properties of the schedule, so the bench checks them first.
    // The loops run to the member last_step rather than to a constant. Verilator unrolls
    // loops with constant bounds, and unrolled these added minutes to every build.
    function string schedule_fault();
      for (int k = 1; k <= units; k++)
        for (int s = 0; s <= last_step; s++)
          for (int i = 0; i < 3; i++)
            if (row(i, unit_column(k, units, s)) != active_row(k + 2 - i, units, s))
              return $sformatf("unit %0d misses the active row of group %0d in step %0d", k, k + 2 - i, s);

      for (int c = 0; c <= last_step; c++)
        for (int d = c + 1; d <= last_step; d++)
          if (row(0, c) == row(0, d) && row(1, c) == row(1, d) && row(2, c) == row(2, d))
            return $sformatf("columns %0d and %0d share all three rows", c, d);

      // block 7 in order, so a row slides at its last touch
      for (int s = last_step - ROWS + 1; s <= last_step; s++) begin
        if (unit_column(units, units, s) != s) return $sformatf("unit %0d takes no column %0d in step %0d", units, s, s);
        for (int i = 0; i < 3; i++)
          if (row(i, s) != s % ROWS) return $sformatf("the ingest misses row %0d in step %0d", s % ROWS, s);
        for (int g = 0; g <= units + 2; g++)
          if (active_row(g, units, s) != s % ROWS) return $sformatf("group %0d is off row %0d in step %0d", g, s % ROWS, s);
      end

      // Every touch of a counted row, the one before it in the west neighbour included, must
      // be at least 5 steps after the previous one, which leaves room for a 4-step flip.
      for (int g = 3; g <= units + 2; g++)
        for (int r = 0; r < ROWS; r++) begin
          int previous;
          previous = -1;
          for (int s = 0; s <= last_step; s++) begin
            if (active_row(g - 1, units, s) == r) previous = s - COLUMNS;
            if (g == 3 && row(0, s) == r) previous = s - COLUMNS;
          end
          for (int s = 0; s <= last_step; s++)
            if (active_row(g, units, s) == r) begin
              if (s - previous < 5)
                return $sformatf("row %0d of group %0d is touched %0d steps apart in step %0d", r, g, s - previous, s);
              previous = s;
            end
        end
      return "";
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

      // A position counts once, at its first misframed word.
      if (last != (column == COLUMNS - 1)) begin
        if (!misframed) framing_errors++;
        misframed = 1;
      end

      step(word);
      words_taken++;
      column++;
      if (column == COLUMNS) begin
        finish_slot();
        misframed = 0;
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
      difference = 0;
    endfunction

    // ONE STEP OF EVERY AGENT
    // Every unit decides on the groups as they were before the step, then every update is
    // applied. Logical group t + 2 - g stands in physical group g in slot t. The slide never
    // shows here, because in block 7 each row is touched last in the step that moves it.
    function void step(input logic [63:0] word);
      int unit_position [5];
      int taken_columns [5];
      logic [63:0] mask [5];
      logic [63:0] new_decision [5];

      // units
      for (int unit = 1; unit <= units; unit++) begin
        int position;
        int taken_column;
        int counted;
        int limit;
        logic [63:0] aligned_word [3];
        logic [63:0] current;
        logic [63:0] disagree;
        mask[unit] = '0;
        unit_position[unit] = -1;
        if (slot < unit) continue;
        position = slot - unit;
        taken_column = unit_column(unit, units, column);
        unit_position[unit] = position;
        taken_columns[unit] = taken_column;
        limit = (unit < 3) ? unit : 3;
        counted = 0;
        for (int offset = 0; offset < 3; offset++) begin
          aligned_word[offset] = '0;
          if (offset < limit && position + offset >= 2) begin
            aligned_word[offset] = rotate_right(groups[group_index(position + offset, row(offset, taken_column))],
                                                shift(offset, taken_column));
            counted++;
          end
        end
        current = decision[word_index(position, taken_column)];
        disagree = current ^ received[word_index(position, taken_column)];
        for (int b = 0; b < 64; b++) begin
          int unsatisfied;
          unsatisfied = int'(aligned_word[0][b]) + int'(aligned_word[1][b]) + int'(aligned_word[2][b]);
          mask[unit][b] = (unsatisfied + int'(disagree[b])) > threshold(unit);
          if (unit == units) begin
            int after;
            after = mask[unit][b] ? counted - unsatisfied : unsatisfied;
            if (after >= 2) bit_weight++;
          end
        end
        new_decision[unit] = current ^ mask[unit];
        flips[unit] += $countones(mask[unit]);

        // retire beat
        if (unit == units) begin
          if (column >= COLUMNS - ROWS)
            group_weight += $countones(groups[group_index(position, row(0, taken_column))] ^ mask[unit]);
          difference += $countones(current ^ mask[unit] ^ received[word_index(position, taken_column)]);
          beat_data.push_back(current ^ mask[unit]);
          beat_last.push_back(column == COLUMNS - 1);
          beat_weight.push_back('0);
        end
      end
      count_merges(word, mask);

      // ingest
      decision[word_index(slot, column)] = word;
      received[word_index(slot, column)] = word;
      for (int offset = 0; offset < 3; offset++)
        groups[group_index(slot + offset, row(offset, column))] ^= rotate_left(word, shift(offset, column));

      // unit updates
      for (int unit = 1; unit <= units; unit++) begin
        if (unit_position[unit] < 0) continue;
        decision[word_index(unit_position[unit], taken_columns[unit])] = new_decision[unit];
        for (int offset = 0; offset < 3; offset++)
          groups[group_index(unit_position[unit] + offset, row(offset, taken_columns[unit]))]
            ^= rotate_left(mask[unit], shift(offset, taken_columns[unit]));
      end
    endfunction

    // MERGES IN GROUPS 1 AND 2
    // Counts the steps in which the ingest and the units write one row of group 2 (units 1
    // and 2) or group 1 (unit 1), every writer with a non-zero update.
    function void count_merges(input logic [63:0] word, input logic [63:0] mask [5]);
      bit last_block;
      last_block = (column / ROWS == ROWS - 1);
      if (word == '0 || slot < 1 || mask[1] == '0) return;
      if (row(1, column) == active_row(1, units, column)) begin
        merges_group_one++;
        if (!last_block) merges_group_one_early++;
      end
      if (slot >= 2 && units >= 2 && mask[2] != '0 && row(0, column) == active_row(2, units, column)) begin
        merges_group_two++;
        if (!last_block) merges_group_two_early++;
      end
    endfunction

    function int group_index(input int logical_group, input int group_row);
      return (logical_group % GROUP_SLOTS) * ROWS + group_row;
    endfunction

    function int word_index(input int position, input int word_column);
      return (position % POSITION_SLOTS) * COLUMNS + word_column;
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
      position_difference.push_back(difference);
      if (!fallback) corrected_bits += 32'(difference);
    endfunction

    // The counts k from low to high for which the first k positions add up to value, or -1
    function void corrected_span(input logic [31:0] value, input int low, input int high, output int first, output int last);
      logic [31:0] sum;
      sum = '0;
      first = -1;
      last = -1;
      for (int k = 0; k <= high && k <= positions_retired; k++) begin
        if (k >= low && sum == value) begin
          if (first < 0) first = k;
          last = k;
        end
        if (k < positions_retired && !position_fallback[k]) sum += 32'(position_difference[k]);
      end
    endfunction
  endclass

endpackage
