// ============================================================================
// trg_tests_pkg.sv  Tests of the trigger array at its ports
// ============================================================================

`timescale 1ns/1ps

package trg_tests_pkg;

  import bench_pkg::*;
  import sram_fault_pkg::*;
  import cfg_agent_pkg::*;
  import tap_agent_pkg::*;

  typedef logic [1023:0] word_queue_t [$];
  typedef logic [3:0]    nibble_queue_t [$];
  typedef longint        edge_queue_t [$];

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
  } write_t;

  typedef write_t write_list_t [$];

  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
  } register_t;

  localparam string WORKLOAD_DIR = "tests/cases/workload/";

  // ==========================================================================
  // Tile sweep against a model of the tile data path
  // ==========================================================================
  typedef logic [127:0] slice_t;

  // Each SRAM turns its event address into two condition bits, bit 0 for
  // condition 0 (OR tree) and bit 1 for condition 1 (AND tree). Every entry
  // that the stimulus can address is written, and the model flags any other
  // address as a bench error.
  class tile_sweep;

    virtual trg_bench_if bus;
    cfg_agent            cfg;

    logic [2:0]    codes      [8][MATCHERS][128];
    slice_t        code_mask  [8][MATCHERS][6];
    bit            mask_stale [8][MATCHERS];
    logic [5:0]    range_ctrl [8][4];
    logic [31:0]   range_low  [8][4];
    logic [31:0]   range_high [8][4];
    logic [11:0]   pair_word  [8][4];
    logic [4:0]    event_sel  [8][16];
    logic [1:0]    lut_entry  [16][256];
    bit            lut_known  [16][256];
    int            condition  = 0;
    int            decisions  = 0;
    int            writes     = 0;

    function new(virtual trg_bench_if bus, cfg_agent cfg);
      this.bus = bus;
      this.cfg = cfg;
      clear_words();
      for (int b = 0; b < 16; b++)
        for (int a = 0; a < 256; a++)
          lut_known[b][a] = 0;
    endfunction

    // ========================================================================
    // Model
    // ========================================================================
    function bit code_match(logic [2:0] code, bit previous, bit current);
      case (code)
        3'd1:    return !current;
        3'd2:    return current;
        3'd3:    return current && !previous;
        3'd4:    return !current && previous;
        3'd5:    return current != previous;
        default: return 1'b1;
      endcase
    endfunction

    function void set_code(int t, int m, int i, logic [2:0] code);
      codes[t][m][i]   = code;
      mask_stale[t][m] = 1;
    endfunction

    // bits that hold each code that can fail
    function void refresh_masks(int t, int m);
      for (int c = 0; c < 6; c++)
        code_mask[t][m][c] = '0;
      for (int i = 0; i < 128; i++)
        if (codes[t][m][i] inside {[3'd1 : 3'd5]})
          code_mask[t][m][codes[t][m][i]][i] = 1'b1;
      mask_stale[t][m] = 0;
    endfunction

    function bit matcher_hit(int t, int m, slice_t previous, slice_t current);
      slice_t failed;

      if (mask_stale[t][m])
        refresh_masks(t, m);
      failed = (code_mask[t][m][1] &  current)
             | (code_mask[t][m][2] & ~current)
             | (code_mask[t][m][3] & ~(current & ~previous))
             | (code_mask[t][m][4] & ~(~current & previous))
             | (code_mask[t][m][5] & ~(current ^ previous));
      return failed == '0;
    endfunction

    function int range_offset(int t, int r);
      return (range_ctrl[t][r][3:0] > 4'd12) ? 12 : int'(range_ctrl[t][r][3:0]);
    endfunction

    function bit range_hit(int t, int r, slice_t current);
      logic [31:0] field;

      if (!range_ctrl[t][r][5])
        return 1'b0;
      field = current[8 * range_offset(t, r) +: 32];
      if (range_ctrl[t][r][4])
        return field < range_low[t][r] || field > range_high[t][r];
      return range_low[t][r] <= field && field <= range_high[t][r];
    endfunction

    // result list of one tile, indexed by the result select
    function logic [15:0] results(int t, slice_t previous, slice_t current);
      logic [15:0] value;

      value    = '0;
      value[1] = 1'b1;
      for (int m = 0; m < MATCHERS; m++)
        value[2 + m] = matcher_hit(t, m, previous, current);
      for (int r = 0; r < 4; r++)
        value[12 + r] = range_hit(t, r, current);
      return value;
    endfunction

    function bit table_out(int t, int p, logic [15:0] value);
      return pair_word[t][p][8 + 2 * value[pair_word[t][p][3:0]] + value[pair_word[t][p][7:4]]];
    endfunction

    function logic [15:0] tile_events(int t, slice_t previous, slice_t current);
      logic [15:0] value;
      logic [15:0] events;
      int          select;

      value = results(t, previous, current);
      for (int e = 0; e < 16; e++) begin
        select = int'(event_sel[t][e]);
        if (select < 16)
          events[e] = value[select];
        else if (select < 20)
          events[e] = table_out(t, select - 16, value);
        else
          events[e] = 1'b0;
      end
      return events;
    endfunction

    function bit expected_trigger(logic [1023:0] previous, logic [1023:0] current, output bit bad);
      logic [15:0] events;
      logic [7:0]  address;
      int          bank;
      bit          any;
      bit          all;

      any = 0;
      all = 1;
      bad = 0;
      for (int t = 0; t < 8; t++) begin
        events = tile_events(t, previous[128 * t +: 128], current[128 * t +: 128]);
        for (int half = 0; half < 2; half++) begin
          bank    = 2 * t + half;
          address = events[8 * half +: 8];
          if (!lut_known[bank][address])
            bad = 1;
          else begin
            any |= lut_entry[bank][address][0];
            all &= lut_entry[bank][address][1];
          end
        end
      end
      return (condition == 0) ? any : all;
    endfunction

    // ========================================================================
    // Configuration writes with their shadow
    // ========================================================================
    task put(input logic [15:0] address, input logic [31:0] data);
      cfg.write(address, data);
      writes++;
    endtask

    task put_lut(input int bank, input int entry, input logic [1:0] value);
      lut_entry[bank][entry] = value;
      lut_known[bank][entry] = 1;
      put(lut_address(bank, entry), 32'(value));
    endtask

    task write_plane(input int t, input int m, input int plane, input int group);
      logic [31:0] word;

      for (int b = 0; b < 32; b++)
        word[b] = codes[t][m][32 * group + b][plane];
      put(tile_address(t, 16 * m + 4 * plane + group), word);
    endtask

    task write_range(input int t, input int r);
      put(tile_address(t, 8'hC0 + 4 * r), 32'(range_ctrl[t][r]));
      put(tile_address(t, 8'hC1 + 4 * r), range_low[t][r]);
      put(tile_address(t, 8'hC2 + 4 * r), range_high[t][r]);
    endtask

    function logic [31:0] event_word(int t, int k);
      logic [31:0] word;

      word = '0;
      for (int j = 0; j < 4; j++)
        word[8 * j +: 5] = event_sel[t][4 * k + j];
      return word;
    endfunction

    task write_events(input int t, input int k);
      put(tile_address(t, 8'hD8 + k), event_word(t, k));
    endtask

    task select_condition(input int value);
      condition = value;
      put(transition_address(0, 0), transition_word(value, 0, 1'b1));
    endtask

    // ========================================================================
    // Stimulus helpers
    // ========================================================================
    function logic [1023:0] random_word();
      logic [1023:0] word;

      for (int i = 0; i < 32; i++)
        word[32 * i +: 32] = $urandom;
      return word;
    endfunction

    function logic [1023:0] every_tile(slice_t slice);
      return {8{slice}};
    endfunction

    // previous and current slices on which matcher m hits
    function void hit_pair(int t, int m, output slice_t previous, output slice_t current);
      bit flip;

      for (int i = 0; i < 128; i++) begin
        flip        = $urandom_range(0, 1);
        previous[i] = $urandom_range(0, 1);
        current[i]  = $urandom_range(0, 1);
        case (codes[t][m][i])
          3'd1: current[i] = 1'b0;
          3'd2: current[i] = 1'b1;
          3'd3: {previous[i], current[i]} = 2'b01;
          3'd4: {previous[i], current[i]} = 2'b10;
          3'd5: {previous[i], current[i]} = flip ? 2'b01 : 2'b10;
          default: ;
        endcase
      end
    endfunction

    // field value on which range r of tile t misses, when there is one
    function logic [31:0] range_miss(int t, int r);
      if (range_ctrl[t][r][4])
        return range_low[t][r];
      if (range_low[t][r] != 0)
        return 32'h0;
      return 32'hFFFF_FFFF;
    endfunction

    // ========================================================================
    // Stream and check
    // ========================================================================

    // Every word is checked eight edges after its sample. A zero word ends
    // the stream, as the port is left at zero between streams.
    task check_stream(input word_queue_t words, input string label);
      logic [1023:0] previous;
      bit            expected [$];
      bit            bad;
      int            wrong;
      int            stray;
      longint        first;

      words.push_back('0);
      previous = '0;
      stray    = 0;
      foreach (words[i]) begin
        expected.push_back(expected_trigger(previous, words[i], bad));
        if (bad)
          stray++;
        previous = words[i];
      end
      if (stray != 0)
        fail($sformatf("%s: %0d words give an SRAM address with no LUT entry written", label, stray));

      foreach (words[i])
        bus.probe_words.push_back(words[i]);
      #((words.size() + 1) * bus.clk_period);
      while (bus.probe_words.size() > 0 || bus.probe_streaming)
        @(negedge bus.clk);
      first = bus.probe_first_edge;
      while (edge_count < first + words.size() + 9)
        @(negedge bus.clk);

      wrong = 0;
      foreach (expected[i])
        if (bus.trig_log.exists(first + i + 8) != expected[i]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: word %0d of %0d (sampled at edge %0d): trig_out %0d, expected %0d",
                           label, i, words.size(), first + i, bus.trig_log.exists(first + i + 8), expected[i]));
        end
      if (wrong > 3)
        fail($sformatf("%s: %0d of %0d decisions wrong", label, wrong, words.size()));
      decisions += words.size();
    endtask

    task armed_stream(input word_queue_t words, input string label);
      put(ADDR_ARM, 32'h1);
      check_stream(words, label);
      put(ADDR_ARM, 32'h0);
    endtask

    // ========================================================================
    // Phases
    // ========================================================================

    // Entry 0 reads 0 and each one-hot entry reads 3.
    task setup_routing();
      for (int b = 0; b < 16; b++) begin
        put_lut(b, 0, 2'b00);
        for (int k = 0; k < 8; k++)
          put_lut(b, 1 << k, 2'b11);
      end

      put(leaf_address(0), 32'h0000_FFFF);
      put(leaf_address(1), 32'h0000_FFFF);
      put(node_address(1), 32'h0000_7FFF);
      put(transition_address(0, 1), transition_word(SELECT_NEVER, 0, 1'b0));
      select_condition(0);
      put(ADDR_LUT_LOST, 32'h0);
    endtask

    // Offsets 0 to 15 twice over the 32 comparators, both modes, then each
    // comparator disabled.
    task range_phase();
      word_queue_t   words;
      logic [1023:0] word;
      logic [31:0]   values [$];
      logic [31:0]   low;
      logic [31:0]   high;

      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 4; r++) begin
          low  = $urandom;
          high = $urandom;
          if (low > high)
            {low, high} = {high, low};
          if ((t + r) % 5 == 0)
            high = low;
          range_ctrl[t][r] = {1'b1, 1'((t + r) % 2), 4'((4 * t + r) % 16)};
          range_low[t][r]  = low;
          range_high[t][r] = high;
          write_range(t, r);
        end

      for (int r = 0; r < 4; r++) begin
        for (int t = 0; t < 8; t++) begin
          event_sel[t][0] = 5'(12 + r);
          write_events(t, 0);
        end
        for (int pass = 0; pass < 2; pass++) begin
          words.delete();
          for (int t = 0; t < 8; t++) begin
            low  = range_low[t][r];
            high = range_high[t][r];
            values = '{low, high, low - 1, high + 1, low + (high - low) / 2, 32'h0, 32'hFFFF_FFFF};
            for (int n = 0; n < 3; n++) begin
              values.push_back(low ^ (32'h1 << $urandom_range(0, 31)));
              values.push_back(high ^ (32'h1 << $urandom_range(0, 31)));
            end
            foreach (values[n]) begin
              word = random_word();
              for (int u = 0; u < 8; u++)
                word[128 * u + 8 * range_offset(u, r) +: 32] = (u == t) ? values[n] : range_miss(u, r);
              words.push_back(word);
            end
          end
          armed_stream(words, $sformatf("range %0d%s", r, pass ? " disabled" : ""));

          if (pass == 0)
            for (int t = 0; t < 8; t++) begin
              range_ctrl[t][r][5] = 1'b0;
              put(tile_address(t, 8'hC0 + 4 * r), 32'(range_ctrl[t][r]));
            end
        end
      end
    endtask

    // Hit words run on the AND condition, where one matcher that misses
    // drops the trigger. Words with exactly one failing bit run on the OR
    // condition, where one matcher that hits raises it. Each bit meets every
    // combination of previous and current value that its code tells apart.
    task check_code(input logic [2:0] code);
      word_queue_t words;
      int          combos [$];
      slice_t      previous;
      slice_t      current;
      slice_t      chain;
      int          failing [$];
      int          index;

      // matching {previous, current} pairs, each on every bit, then mixed
      for (int combo = 0; combo < 4; combo++)
        if (code_match(code, combo[1], combo[0]))
          combos.push_back(combo);
      foreach (combos[n]) begin
        words.push_back(every_tile({128{combos[n][1]}}));
        words.push_back(every_tile({128{combos[n][0]}}));
      end
      for (int shift = 0; shift < 2; shift++) begin
        for (int i = 0; i < 128; i++) begin
          index       = combos[(i + shift) % combos.size()];
          previous[i] = index[1];
          current[i]  = index[0];
        end
        words.push_back(every_tile(previous));
        words.push_back(every_tile(current));
      end
      select_condition(1);
      armed_stream(words, $sformatf("code %0d, hits", code));
      if (code == 3'd0)
        return;

      words.delete();
      case (code)
        // one set bit, each twice, gives 01 and then 11 on it
        3'd1:
          for (int i = 0; i < 128; i++) begin
            current    = '0;
            current[i] = 1'b1;
            words.push_back(every_tile(current));
            words.push_back(every_tile(current));
          end

        // one clear bit, each twice, gives 10 and then 00 on it
        3'd2: begin
          words.push_back(every_tile('1));
          for (int i = 0; i < 128; i++) begin
            current    = '1;
            current[i] = 1'b0;
            words.push_back(every_tile(current));
            words.push_back(every_tile(current));
          end
        end

        // rise and fall need both words of each sample
        3'd3, 3'd4: begin
          if (code == 3'd3)
            failing = '{2'b00, 2'b10, 2'b11};
          else
            failing = '{2'b00, 2'b01, 2'b11};
          foreach (failing[n])
            for (int i = 0; i < 128; i++) begin
              previous    = (code == 3'd3) ? '0 : '1;
              current     = ~previous;
              index       = failing[n];
              previous[i] = index[1];
              current[i]  = index[0];
              words.push_back(every_tile(previous));
              words.push_back(every_tile(current));
            end
        end

        // Every bit changes in every word but one, which holds. Bit i holds
        // once at 0 and once at 1 over the two passes, because each hold
        // shifts its phase against the others.
        default: begin
          chain = '0;
          for (int k = 0; k < 256; k++) begin
            current          = ~chain;
            current[k % 128] = chain[k % 128];
            words.push_back(every_tile(current));
            chain = current;
          end
        end
      endcase
      select_condition(0);
      armed_stream(words, $sformatf("code %0d, one failing bit", code));
    endtask

    // Every matcher of every tile holds one code on all 128 bits. Five plane
    // writes take it from the reset code 0 through 2, 3, 1, 5 and 4, so every
    // bit of every matcher meets each code that can fail.
    task code_sweep();
      int         plane [5] = '{1, 0, 1, 2, 0};
      bit         value [5] = '{1, 1, 0, 1, 0};
      logic [2:0] code;

      // events 0 to 9 from the matchers, 10 to 15 constant 1
      for (int t = 0; t < 8; t++) begin
        for (int e = 0; e < 16; e++)
          event_sel[t][e] = (e < MATCHERS) ? 5'(2 + e) : 5'd1;
        for (int k = 0; k < 4; k++)
          write_events(t, k);
      end

      // all hit, all but one, and none on the odd SRAMs
      for (int b = 0; b < 16; b++) begin
        put_lut(b, 8'hFF, 2'b11);
        for (int k = 0; k < 8; k++)
          put_lut(b, 8'hFF ^ (1 << k), 2'b01);
        put_lut(b, 8'hFC, 2'b00);
      end

      code = 3'd0;
      check_code(code);
      for (int s = 0; s < 5; s++) begin
        code[plane[s]] = value[s];
        for (int t = 0; t < 8; t++)
          for (int m = 0; m < MATCHERS; m++) begin
            for (int i = 0; i < 128; i++)
              set_code(t, m, i, code);
            for (int g = 0; g < 4; g++)
              write_plane(t, m, plane[s], g);
          end

        // each matcher moves one event up
        for (int t = 0; t < 8; t++) begin
          for (int e = 0; e < MATCHERS; e++)
            event_sel[t][e] = 5'(2 + (e + s + 1) % MATCHERS);
          for (int k = 0; k <= (MATCHERS - 1) / 4; k++)
            write_events(t, k);
        end
        check_code(code);
      end
    endtask

    // Matcher m keeps the fall code except on a random half of group m mod 4,
    // which goes back to don't care, so a word made to hit one matcher
    // leaves the others at 0.
    task separate_matchers();
      logic [31:0] pattern;
      int          group;

      for (int t = 0; t < 8; t++)
        for (int m = 0; m < MATCHERS; m++) begin
          group   = m % 4;
          pattern = $urandom;
          for (int b = 0; b < 32; b++)
            set_code(t, m, 32 * group + b, pattern[b] ? 3'd4 : 3'd0);
          write_plane(t, m, 2, group);
        end
    endtask

    // Pairs 0 to 3 drive events 0 to 3, whose SRAM reads the parity of its
    // low address nibble, so a wrong value in any one pair shows while the
    // other tiles hold an even parity. Over 16 rounds every pair takes every
    // result as A and as B under an XOR or XNOR table, and each of the four
    // events takes every pair.
    task pair_phase();
      logic [3:0]    tables [2] = '{4'b0110, 4'b1001};
      word_queue_t   words;
      logic [1023:0] previous;
      logic [1023:0] current;
      slice_t        hit_previous;
      slice_t        hit_current;
      logic [15:0]   base;
      int            selects [$];
      int            select;
      bit            parity;

      for (int t = 0; t < 8; t++) begin
        for (int n = 3; n < 16; n++)
          if ($countones(n) > 1)
            put_lut(2 * t, n, {1'b0, ^4'(n)});
        for (int e = 4; e < 16; e++)
          event_sel[t][e] = 5'd0;
        for (int k = 1; k < 4; k++)
          write_events(t, k);
      end

      for (int round = 0; round < 16; round++) begin
        for (int t = 0; t < 8; t++) begin
          for (int p = 0; p < 4; p++)
            pair_word[t][p] = {tables[(round + p) % 2],
                               4'((round + 5 * p + 3 * t + 7) % 16),
                               4'((round + p + t) % 16)};

          // random probes leave every matcher and (disabled) range at 0
          previous = random_word();
          current  = random_word();
          base     = results(t, previous[127:0], current[127:0]);
          parity = 0;
          for (int p = 0; p < 4; p++)
            parity ^= table_out(t, p, base);
          if (parity)
            pair_word[t][3][11:8] = ~pair_word[t][3][11:8];

          for (int p = 0; p < 4; p++)
            put(tile_address(t, 8'hD0 + p), 32'(pair_word[t][p]));
          for (int e = 0; e < 4; e++)
            event_sel[t][e] = 5'(16 + (e + round) % 4);
          write_events(t, 0);
        end

        // one tile at a time: a random word, then a hit on each matcher that
        // its pairs select
        words.delete();
        for (int t = 0; t < 8; t++) begin
          selects.delete();
          for (int p = 0; p < 4; p++)
            for (int side = 0; side < 2; side++) begin
              select = int'(pair_word[t][p][4 * side +: 4]);
              foreach (selects[n])
                if (selects[n] == select)
                  select = 0;
              if (select >= 2 && select < 2 + MATCHERS)
                selects.push_back(select);
            end
          words.push_back(random_word());
          words.push_back(random_word());
          foreach (selects[n]) begin
            previous = random_word();
            current  = random_word();
            hit_pair(t, selects[n] - 2, hit_previous, hit_current);
            previous[128 * t +: 128] = hit_previous;
            current[128 * t +: 128]  = hit_current;
            words.push_back(previous);
            words.push_back(current);
          end
        end
        armed_stream(words, $sformatf("pairs, round %0d", round));
      end
    endtask

    // Zero selects on every event at once, with constant-1 pairs, so any
    // event that takes a pair or a result shows on the OR condition. Then
    // every event takes a pair on the AND condition, where one event that
    // fails to drops the trigger.
    task event_phase();
      word_queue_t words;

      for (int t = 0; t < 8; t++)
        for (int p = 0; p < 4; p++) begin
          pair_word[t][p] = 12'hF00;
          put(tile_address(t, 8'hD0 + p), 32'(pair_word[t][p]));
        end

      // each event takes one value from 20..23, 24..27 and 28..31
      for (int round = 0; round < 3; round++) begin
        for (int t = 0; t < 8; t++)
          for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 4; j++)
              event_sel[t][4 * k + j] = 5'(20 + (4 * k + j + t + 4 * round) % 12);
            write_events(t, k);
          end
        words.delete();
        for (int n = 0; n < 8; n++)
          words.push_back(random_word());
        armed_stream(words, $sformatf("zero event selects, round %0d", round));
      end

      for (int t = 0; t < 8; t++)
        for (int k = 0; k < 4; k++) begin
          for (int j = 0; j < 4; j++)
            event_sel[t][4 * k + j] = 5'(16 + (4 * k + j + t) % 4);
          write_events(t, k);
        end
      select_condition(1);
      words.delete();
      for (int n = 0; n < 8; n++)
        words.push_back(random_word());
      armed_stream(words, "pair selects on every event");
      select_condition(0);
    endtask

    // Range control, pair and event select words of every tile, and each
    // range control word again with its offset and mode inverted
    task read_back();
      for (int t = 0; t < 8; t++) begin
        for (int r = 0; r < 4; r++) begin
          cfg.check(tile_address(t, 8'hC0 + 4 * r), 32'(range_ctrl[t][r]));
          range_ctrl[t][r][4:0] = ~range_ctrl[t][r][4:0];
          put(tile_address(t, 8'hC0 + 4 * r), 32'(range_ctrl[t][r]));
          cfg.check(tile_address(t, 8'hC0 + 4 * r), 32'(range_ctrl[t][r]));
        end
        for (int p = 0; p < 4; p++)
          cfg.check(tile_address(t, 8'hD0 + p), 32'(pair_word[t][p]));
        for (int k = 0; k < 4; k++)
          cfg.check(tile_address(t, 8'hD8 + k), event_word(t, k));
      end
    endtask

    task run();
      longint start;

      start = edge_count;
      setup_routing();
      range_phase();
      note($sformatf("ranges done at edge %0d, %0d writes", edge_count, writes));
      code_sweep();
      separate_matchers();
      note($sformatf("matchers done at edge %0d, %0d writes", edge_count, writes));
      pair_phase();
      note($sformatf("pairs done at edge %0d, %0d writes", edge_count, writes));
      event_phase();
      read_back();
      note($sformatf("tile sweep: %0d writes, %0d decisions checked, %0d edges",
                     writes, decisions, edge_count - start));
    endtask

    // ========================================================================
    // Matcher words at the ports
    // ========================================================================
    typedef struct {
      longint        edge_index;
      logic [1023:0] word;
    } drive_t;

    drive_t driven [$];
    int     response_min = 0;
    int     response_max = 0;

    function logic [31:0] response_header(logic [2:0] opcode, logic [15:0] address);
      logic [31:0] word;

      word     = {RESPONSE_MARKER, 1'b0, opcode, ST_OK, address};
      word[27] = ^word;
      return word;
    endfunction

    function void queue_write(logic [15:0] address, logic [31:0] data);
      bus.queued_requests.push_back(make_header(OP_WRITE, address));
      bus.queued_requests.push_back(data);
      bus.expected_responses.push_back(response_header(OP_WRITE, address));
      writes++;
    endfunction

    function void queue_read(logic [15:0] address, logic [31:0] data);
      bus.queued_requests.push_back(make_header(OP_READ, address));
      bus.expected_responses.push_back(response_header(OP_READ, address));
      bus.expected_responses.push_back(data);
    endfunction

    // queued words out and every response checked
    task drain_queue(input string label);
      int wrong;
      int left [2];
      int now [2];

      wrong = bus.wrong_count;
      left  = '{-1, -1};
      while (bus.queued_requests.size() + bus.expected_responses.size() > 0) begin
        now = '{bus.queued_requests.size(), bus.expected_responses.size()};
        if (now == left) begin
          fatal($sformatf("%s: stalled with %0d request words and %0d responses left", label, now[0], now[1]));
          return;
        end
        left = now;
        #(200 * bus.clk_period);
        @(negedge bus.clk);
      end
      @(negedge bus.clk);
      if (bus.wrong_count != wrong)
        fail($sformatf("%s: %0d response words wrong", label, bus.wrong_count - wrong));
    endtask

    // plane p = word / 4 of the codes of group g = word % 4
    function void load_word(int t, int m, int word, logic [31:0] value);
      logic [2:0] code;

      for (int b = 0; b < 32; b++) begin
        code           = codes[t][m][32 * (word % 4) + b];
        code[word / 4] = value[b];
        set_code(t, m, 32 * (word % 4) + b, code);
      end
    endfunction

    function bit codes_hit(logic [2:0] table_codes [128], slice_t previous, slice_t current);
      for (int i = 0; i < 128; i++)
        if (!code_match(table_codes[i], previous[i], current[i]))
          return 1'b0;
      return 1'b1;
    endfunction

    // port value sampled at an edge, from the recorded drives
    function logic [1023:0] sampled(longint edge_index);
      logic [1023:0] word;

      word = '0;
      foreach (driven[i])
        if (driven[i].edge_index <= edge_index)
          word = driven[i].word;
      return word;
    endfunction

    // Called at a falling edge: the word is sampled from the next edge on.
    function void drive(logic [1023:0] word);
      bus.probe_in = word;
      driven.push_back('{edge_count + 1, word});
    endfunction

    // Events 0 to MATCHERS-1 take the matchers. Bit 0 of an entry marks a
    // single hit and feeds condition 0 (OR), bit 1 marks every matcher of
    // the SRAM's half hit and feeds condition 1 (AND).
    task route_matchers();
      int         count;
      logic [7:0] all_hit;
      logic [7:0] entries [$];

      for (int t = 0; t < 8; t++) begin
        for (int e = 0; e < 16; e++)
          event_sel[t][e] = (e < MATCHERS) ? 5'(2 + e) : 5'd0;
        for (int k = 0; k <= (MATCHERS - 1) / 4; k++)
          queue_write(tile_address(t, 8'hD8 + k), event_word(t, k));
      end

      for (int b = 0; b < 16; b++) begin
        count   = (b % 2) ? MATCHERS - 8 : 8;
        count   = (count < 0) ? 0 : count;
        all_hit = 8'((1 << count) - 1);
        entries = '{8'h00};
        lut_entry[b][0] = 2'b00;
        for (int k = 0; k < count; k++) begin
          entries.push_back(8'(1 << k));
          lut_entry[b][1 << k] = 2'b01;
        end
        if (count > 1) begin
          entries.push_back(all_hit);
          lut_entry[b][all_hit] = 2'b00;
        end
        lut_entry[b][all_hit][1] = 1'b1;

        // one matcher short of all, so a miss reads a written entry
        if (count > 2)
          for (int k = 0; k < count; k++) begin
            entries.push_back(all_hit ^ 8'(1 << k));
            lut_entry[b][all_hit ^ 8'(1 << k)] = 2'b00;
          end
        foreach (entries[i]) begin
          lut_known[b][entries[i]] = 1;
          queue_write(lut_address(b, entries[i]), 32'(lut_entry[b][entries[i]]));
        end
      end

      queue_write(leaf_address(0), 32'h0000_FFFF);
      queue_write(leaf_address(1), 32'h0000_FFFF);
      queue_write(node_address(1), 32'h0000_7FFF);
      queue_write(transition_address(0, 0), transition_word(0, 0, 1'b1));
      condition = 0;
      queue_write(ADDR_LUT_LOST, 32'h0);
      drain_queue("routing");
    endtask

    // Every matcher word still holds its reset value, the don't-care code,
    // so every matcher hits on any word and condition 1 triggers on each.
    task reset_words();
      word_queue_t words;

      for (int n = 0; n < 6; n++)
        words.push_back(random_word());
      select_condition(1);
      armed_stream(words, "matcher words after reset");
      select_condition(0);
    endtask

    // Each word takes its own random value and is read in the next packet.
    task word_sweep();
      logic [31:0] value;

      for (int t = 0; t < 8; t++)
        for (int m = 0; m < MATCHERS; m++)
          for (int word = 0; word < 12; word++) begin
            value = $urandom;
            load_word(t, m, word, value);
            queue_write(tile_address(t, 16 * m + word), value);
            queue_read(tile_address(t, 16 * m + word), value);
          end
      drain_queue("matcher words");
    endtask

    // One word of the matcher is rewritten in the packet before the arm.
    // The hit pair fits the new word and not the old one, and its second
    // word is the first sample after the arm response, so the decision
    // eight edges later shows which word the first valid sample met. With
    // hold set, the pair alternates while a write to the same word is
    // refused and the word is read back, all while armed.
    task first_sample(input int t, input int m, input bit hold);
      logic [2:0]    old_codes [128];
      int            word;
      logic [15:0]   address;
      logic [31:0]   value;
      slice_t        hit_previous;
      slice_t        hit_current;
      logic [1023:0] previous;
      logic [1023:0] current;
      logic [1023:0] start;
      bit            found;
      bit            bad;
      bit            busy;
      bit            expected;
      bit            seen;
      int            latency;
      int            wrong;
      longint        from;
      longint        armed;
      longint        disarmed;
      longint        last;
      string         label;

      word    = (MATCHERS * t + m) % 12;
      address = tile_address(t, 16 * m + word);
      label   = $sformatf("tile %0d matcher %0d word %0d", t, m, word);
      foreach (old_codes[i])
        old_codes[i] = codes[t][m][i];
      start = sampled(edge_count + 1);

      found = 0;
      for (int attempt = 0; attempt < 32 && !found; attempt++) begin
        value = $urandom;
        load_word(t, m, word, value);
        hit_pair(t, m, hit_previous, hit_current);
        previous = random_word();
        current  = random_word();
        previous[128 * t +: 128] = hit_previous;
        current[128 * t +: 128]  = hit_current;
        found = !codes_hit(old_codes, hit_previous, hit_current)
             && !expected_trigger(start, previous, bad) && !bad
             && !expected_trigger(previous, previous, bad) && !bad
             && expected_trigger(previous, current, bad) && !bad;
      end
      if (!found) begin
        fail($sformatf("%s: no probe pair tells the new word from the old one", label));
        return;
      end

      // rewrite, then arm in the next packet
      driven.delete();
      driven.push_back('{0, start});
      drive(previous);
      put(address, value);

      // The tile strobe leaves a top register at the earliest on the edge
      // that takes the data word, and the word is written two edges later,
      // so a response taken within three edges came before the write.
      latency = int'(cfg.last_response_edge - cfg.last_data_edge);
      if (latency < 3)
        fail($sformatf("%s: write response taken %0d edges after its data word", label, latency));
      if (response_min == 0 || latency < response_min)
        response_min = latency;
      if (latency > response_max)
        response_max = latency;

      cfg.write(ADDR_ARM, 32'h1);
      from  = cfg.last_header_edge;
      armed = cfg.last_response_edge;
      drive(current);

      if (hold) begin
        busy = 1;
        fork
          begin
            for (int i = 1; busy || i < 4; i++) begin
              @(negedge bus.clk);
              drive((i % 2) ? previous : current);
            end
          end
          begin
            @(negedge bus.clk);
            @(negedge bus.clk);
            cfg.write(address, ~value, ST_ARMED);
            cfg.check(address, value);
            busy = 0;
          end
        join
      end
      @(negedge bus.clk);
      drive('0);
      @(negedge bus.clk);
      cfg.write(ADDR_ARM, 32'h0);
      disarmed = cfg.last_header_edge;
      last     = cfg.last_response_edge + 2;
      while (edge_count <= last)
        @(negedge bus.clk);

      // Samples up to the arm response and from the disarm header on must
      // decide 0 whether they count as valid or not.
      wrong = 0;
      for (longint e = from; e <= last; e++) begin
        expected = expected_trigger(sampled(e - 9), sampled(e - 8), bad);
        if (bad)
          fail($sformatf("%s: sample at edge %0d gives an SRAM address with no LUT entry", label, e - 8));
        if (e - 8 <= armed || e - 8 >= disarmed) begin
          if (expected)
            fail($sformatf("%s: bench error, sample at edge %0d would trigger outside the armed window", label, e - 8));
          expected = 0;
        end
        seen = bus.trig_log.exists(e);
        if (seen != expected) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: trig_out at edge %0d was %0d, expected %0d (arm response at edge %0d)",
                           label, e, seen, expected, armed));
        end
      end
      if (wrong > 3)
        fail($sformatf("%s: %0d decisions wrong", label, wrong));
      decisions += int'(disarmed - armed);
    endtask

    task run_words();
      longint start;

      start = edge_count;
      route_matchers();
      reset_words();
      word_sweep();
      note($sformatf("%0d matcher words written and read back by edge %0d", 8 * MATCHERS * 12, edge_count));
      for (int t = 0; t < 8; t++)
        for (int m = 0; m < MATCHERS; m++)
          first_sample(t, m, m == (7 * t) % MATCHERS);
      note($sformatf("matcher words: %0d writes, %0d decisions, write responses %0d to %0d edges after the data word, %0d edges",
                     writes, decisions, response_min, response_max, edge_count - start));
    endtask

    // ========================================================================
    // Reset values
    // ========================================================================

    function logic [31:0] matcher_word(int t, int m, int word);
      logic [31:0] value;

      for (int b = 0; b < 32; b++)
        value[b] = codes[t][m][32 * (word % 4) + b][word / 4];
      return value;
    endfunction

    function logic [31:0] nonzero(logic [31:0] mask);
      logic [31:0] value;

      do
        value = $urandom & mask;
      while (value == '0);
      return value;
    endfunction

    // Every tile word is given a value other than 0 before rst_n. The range
    // and event words are read back here, so that a word which reads 0 after
    // the reset cannot simply have missed its write.
    task fill_words();
      logic [31:0] value;

      for (int t = 0; t < 8; t++) begin
        for (int m = 0; m < MATCHERS; m++)
          for (int word = 0; word < 12; word++)
            if (matcher_word(t, m, word) == '0) begin
              load_word(t, m, word, 32'h1);
              queue_write(tile_address(t, 16 * m + word), 32'h1);
            end

        for (int r = 0; r < 4; r++) begin
          range_ctrl[t][r] = 6'(nonzero(32'h3F));
          range_low[t][r]  = nonzero('1);
          range_high[t][r] = nonzero('1);
          queue_write(tile_address(t, 8'hC0 + 4 * r), 32'(range_ctrl[t][r]));
          queue_write(tile_address(t, 8'hC1 + 4 * r), range_low[t][r]);
          queue_write(tile_address(t, 8'hC2 + 4 * r), range_high[t][r]);
          queue_read(tile_address(t, 8'hC0 + 4 * r), 32'(range_ctrl[t][r]));
          queue_read(tile_address(t, 8'hC1 + 4 * r), range_low[t][r]);
          queue_read(tile_address(t, 8'hC2 + 4 * r), range_high[t][r]);
        end

        for (int p = 0; p < 4; p++) begin
          pair_word[t][p] = 12'(nonzero(32'hFFF));
          queue_write(tile_address(t, 8'hD0 + p), 32'(pair_word[t][p]));
          queue_read(tile_address(t, 8'hD0 + p), 32'(pair_word[t][p]));
        end

        for (int k = 0; k < 4; k++) begin
          value = nonzero(32'h1F1F_1F1F);
          for (int j = 0; j < 4; j++)
            event_sel[t][4 * k + j] = value[8 * j +: 5];
          queue_write(tile_address(t, 8'hD8 + k), value);
          queue_read(tile_address(t, 8'hD8 + k), value);
        end
      end
      drain_queue("tile words before rst_n");
    endtask

    // model back to the reset values, LUT entries kept
    function void clear_words();
      for (int t = 0; t < 8; t++) begin
        for (int m = 0; m < MATCHERS; m++)
          for (int i = 0; i < 128; i++)
            set_code(t, m, i, 3'd0);
        for (int r = 0; r < 4; r++) begin
          range_ctrl[t][r] = '0;
          range_low[t][r]  = '0;
          range_high[t][r] = '0;
          pair_word[t][r]  = '0;
        end
        for (int e = 0; e < 16; e++)
          event_sel[t][e] = '0;
      end
    endfunction

    // Called once rst_n has been released. The range and event words must
    // read 0. The matcher words are judged by their function, as every
    // code must be the don't-care code again: the first word of the stream
    // fails codes 2 to 5 against the idle port and the second fails code 1.
    // The routing is written again, and the SRAMs keep the entries that
    // route_matchers wrote.
    task reset_values();
      word_queue_t words;

      clear_words();
      for (int t = 0; t < 8; t++) begin
        for (int r = 0; r < 4; r++)
          for (int word = 0; word < 3; word++)
            queue_read(tile_address(t, 8'hC0 + 4 * r + word), 32'h0);
        for (int p = 0; p < 4; p++)
          queue_read(tile_address(t, 8'hD0 + p), 32'h0);
        for (int k = 0; k < 4; k++)
          queue_read(tile_address(t, 8'hD8 + k), 32'h0);
      end
      drain_queue("tile words after rst_n");

      for (int t = 0; t < 8; t++) begin
        for (int e = 0; e < MATCHERS; e++)
          event_sel[t][e] = 5'(2 + e);
        for (int k = 0; k <= (MATCHERS - 1) / 4; k++)
          queue_write(tile_address(t, 8'hD8 + k), event_word(t, k));
      end
      queue_write(leaf_address(0), 32'h0000_FFFF);
      queue_write(leaf_address(1), 32'h0000_FFFF);
      queue_write(node_address(1), 32'h0000_7FFF);
      queue_write(ADDR_LUT_LOST, 32'h0);
      drain_queue("routing after rst_n");

      words.push_back('0);
      words.push_back('1);
      for (int n = 0; n < 4; n++)
        words.push_back(random_word());
      select_condition(1);
      armed_stream(words, "matcher codes after rst_n");
      select_condition(0);
    endtask

  endclass

  class trg_tests;

    virtual trg_bench_if bus;
    cfg_agent            cfg;
    tap_agent            tap;
    longint              ready_rise_edge;
    longint              release_edge;

    // The rst_n release passes the two synchronizer flops, the top and
    // tile-pin reset registers, the tiles' own reset register and the
    // reset-done and ready registers, so the first request word is taken
    // seven edges after the edge that samples the release.
    localparam int READY_AFTER_RELEASE = 7;

    function new(virtual trg_bench_if bus);
      this.bus = bus;
      cfg      = new(bus);
      tap      = new(bus);
    endfunction

    // ========================================================================
    // Timing and trigger checks
    // ========================================================================

    // Long waits sleep through the cycles and wake at the last falling
    // edge, because every wake-up costs a full evaluation of the design.
    task wait_cycles(input int count);
      if (count > 2)
        #((count - 1.75) * bus.clk_period);
      if (count > 1)
        @(negedge bus.clk);
      if (count > 0)
        @(negedge bus.clk);
    endtask

    task wait_edge(input longint edge_index);
      if (edge_index > edge_count)
        wait_cycles(int'(edge_index - edge_count));
    endtask

    function real edge_ns(longint edge_index);
      return (edge_index - 0.5) * bus.clk_period;
    endfunction

    // log complete to edge_count - 1
    function int count_triggers(longint first, longint last);
      int count;

      count = 0;
      for (longint e = first; e <= last; e++)
        if (bus.trig_log.exists(e))
          count++;
      return count;
    endfunction

    task expect_triggers(input longint first, input longint last,
                         input edge_queue_t expected, input string label);
      bit wanted [longint];
      int wrong;

      foreach (expected[i])
        wanted[expected[i]] = 1;
      wait_edge(last + 1);

      wrong = 0;
      for (longint e = first; e <= last; e++)
        if (bus.trig_log.exists(e) != wanted.exists(e)) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: trig_out at edge %0d was %0d, expected %0d (window %0d to %0d)",
                           label, e, bus.trig_log.exists(e), wanted.exists(e), first, last));
        end
    endtask

    // With condition 0 on probe bit 0 and a state that loops on it with its
    // trigger set, trig_out follows bit 0 eight edges later.
    task check_pattern_triggers(input longint first, input longint last, input string label);
      int wrong;

      wait_edge(last + 9);
      wrong = 0;
      for (longint s = first; s <= last; s++) begin
        if (!bus.pattern_bit0.exists(s))
          continue;
        if (bus.trig_log.exists(s + 8) != bus.pattern_bit0[s]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: word sampled at edge %0d has bit 0 = %0d, trig_out at edge %0d was %0d",
                           label, s, bus.pattern_bit0[s], s + 8, bus.trig_log.exists(s + 8)));
        end
      end
      if (wrong > 3)
        fail($sformatf("%s: %0d decisions wrong in all", label, wrong));
    endtask

    task drive_nibbles(input nibble_queue_t words, output longint first);
      first = edge_count + 1;
      foreach (words[i]) begin
        bus.probe_in[3:0] = words[i];
        @(negedge bus.clk);
      end
      bus.probe_in[3:0] = 4'h0;
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // rst_n between clock edges, ports checked
    task hold_reset(input int low_cycles);
      bit reported;

      reported = 0;
      #(0.3 * bus.clk_period);
      bus.rst_n        = 1'b0;
      bus.stream_check = 0;

      for (int i = 1; i <= low_cycles; i++) begin
        @(negedge bus.clk);
        if (i > 5 && !reported &&
            (bus.cfg_req_ready !== 1'b0 || bus.cfg_rsp_valid !== 1'b0 || bus.trig_out !== 1'b0)) begin
          reported = 1;
          fail($sformatf("%0d cycles into rst_n: cfg_req_ready %b, cfg_rsp_valid %b, trig_out %b",
                         i, bus.cfg_req_ready, bus.cfg_rsp_valid, bus.trig_out));
        end
      end

      release_rst();
    endtask

    // rst_n release between clk edges
    task release_rst();
      #(0.3 * bus.clk_period);
      release_edge = edge_count + 1;
      bus.rst_n    = 1'b1;
      @(negedge bus.clk);
    endtask

    task wait_ready();
      int     cycles;
      longint first;

      // ready still high from before a short rst_n
      cycles = 0;
      while (bus.cfg_req_ready === 1'b1 && !bus.ready_low) begin
        @(negedge bus.clk);
        cycles++;
        if (cycles > 10) begin
          fatal("cfg_req_ready still high 10 cycles after the rst_n release");
          return;
        end
      end

      cycles = 0;
      while (bus.cfg_req_ready !== 1'b1) begin
        @(negedge bus.clk);
        cycles++;
        if (cycles > 200) begin
          fatal("cfg_req_ready still low 200 cycles after rst_n");
          return;
        end
      end
      ready_rise_edge  = edge_count + 1;
      bus.stream_check = 1;

      // The port monitor may not have seen a rise in this very cycle.
      first = bus.ready_seen ? bus.ready_first_edge : ready_rise_edge;
      if (first - release_edge != READY_AFTER_RELEASE)
        fail($sformatf("cfg_req_ready rose for edge %0d, %0d edges after the rst_n release, expected %0d",
                       first, first - release_edge, READY_AFTER_RELEASE));
    endtask

    // Both resets are asserted after time 0, so that tap_trst_n has a
    // falling edge for the asynchronous reset to act on.
    task start_run();
      @(negedge bus.clk);
      bus.rst_n      = 1'b0;
      bus.tap_trst_n = 1'b0;
      repeat (8)
        @(negedge bus.clk);

      #(0.3 * bus.clk_period);
      bus.tap_trst_n = 1'b1;
      release_edge   = edge_count + 1;
      bus.rst_n      = 1'b1;
      @(negedge bus.clk);
      wait_ready();
      note($sformatf("cfg_req_ready high at edge %0d", ready_rise_edge));
      bus.ports_checked = 1;

      if (bus.trig_out !== 1'b0 || bus.cfg_rsp_valid !== 1'b0)
        fail($sformatf("after reset trig_out %b, cfg_rsp_valid %b", bus.trig_out, bus.cfg_rsp_valid));
      for (int b = 0; b < 16; b++)
        if (models_per_bank[b] != 1)
          fail($sformatf("%0d SRAM models found bank %0d in their instance path", models_per_bank[b], b));

      tap.move(1'b0);
      @(negedge bus.clk);
    endtask

    // ========================================================================
    // Configuration steps
    // ========================================================================
    task arm();
      cfg.write(ADDR_ARM, 32'h1);
    endtask

    task disarm();
      cfg.write(ADDR_ARM, 32'h0);
    endtask

    task program_state(input int state, input logic [31:0] first, input logic [31:0] second,
                       input logic [31:0] masks = '0);
      cfg.write(transition_address(state, 0), first);
      cfg.write(transition_address(state, 1), second);
      cfg.write(masks_address(state), masks);
    endtask

    // Conditions 0 to 3 follow probe bits 0 to 3, through matchers 0 to 3 of
    // tile 0 and an SRAM 0 that passes its address bits through.
    task write_probe_config();
      for (int m = 0; m < 4; m++)
        cfg.write(tile_address(0, 16 * m + 4), 32'h1 << m);
      cfg.write(tile_address(0, 8'hD8), 32'h0504_0302);

      for (int a = 0; a < 16; a++)
        cfg.write(lut_address(0, a), 32'(a));
      for (int c = 0; c < 4; c++)
        cfg.write(leaf_address(c), 32'h0000_0001);

      cfg.write(ADDR_LUT_LOST, 32'h0);
    endtask

    task wait_mbist_hold(input bit value, input string label);
      logic [31:0] status;

      for (int poll = 0; poll < 100; poll++) begin
        cfg.read(ADDR_STATUS, status);
        if (status[STATUS_MBIST] == value)
          return;
      end
      fail($sformatf("%s: STATUS.MBIST never became %0d", label, value));
    endtask

    // ========================================================================
    // MBIST steps
    // ========================================================================
    function mbist_status_t outcome(bit done, bit failed, bit refused, bit aborted,
                                    int bank = 0, int address = 0, int element = 0,
                                    logic [31:0] mask = '0, logic [15:0] banks = '0);
      mbist_status_t status;

      status.ack     = 1;
      status.busy    = 0;
      status.done    = done;
      status.failed  = failed;
      status.refused = refused;
      status.aborted = aborted;
      status.bank    = 4'(bank);
      status.address = 8'(address);
      status.element = 3'(element);
      status.mask    = mask;
      status.banks   = banks;
      return status;
    endfunction

    function mbist_status_t idle_status();
      mbist_status_t status;

      status     = outcome(0, 0, 0, 0);
      status.ack = 0;
      return status;
    endfunction

    function void compare_status(mbist_status_t seen, mbist_status_t wanted, string label);
      if (seen !== wanted)
        fail($sformatf("%s: MBIST_STATUS %s, expected %s", label, status_text(seen), status_text(wanted)));
    endfunction

    task run_mbist(input logic [15:0] enables, input mbist_status_t wanted, input string label,
                   input bit check_fall = 1'b0);
      mbist_status_t status;
      bit            saw_busy;

      tap.mbist_request(enables);
      tap.mbist_wait_ack(status, saw_busy, label);
      if (!saw_busy)
        fail($sformatf("%s: BUSY never seen before ACK", label));
      compare_status(status, wanted, label);
      if (check_fall)
        tap.mbist_release(enables, label, 1'b1);
      else
        tap.reset_by_trst();
      @(negedge bus.clk);
    endtask

    task check_bypass(input string label);
      logic [127:0] tap_out;

      tap.shift_dr(9, {1'b0, 8'h5A}, tap_out);
      if (tap_out[0] !== 1'b0 || tap_out[8:1] !== 8'h5A)
        fail($sformatf("%s: bypass scan gave %03h", label, tap_out[8:0]));
    endtask

    // IDCODE, optional length check
    task check_idcode(input string label, input bit length_check = 1'b0);
      logic [127:0] tap_out;
      int           length;

      length = length_check ? IDCODE_LENGTH + 8 : IDCODE_LENGTH;
      tap.shift_dr(length, {32'h0, 8'hA5}, tap_out);
      if (tap_out[31:0] !== IDCODE_VALUE || (length_check && tap_out[39:32] !== 8'hA5))
        fail($sformatf("%s: IDCODE scan gave %010h", label, tap_out[39:0]));
    endtask

    task check_ctrl(input logic [16:0] expected, input logic [16:0] next, input string label);
      logic [127:0] tap_out;

      tap.shift_dr(CTRL_LENGTH, next, tap_out);
      if (tap_out[16:0] !== expected)
        fail($sformatf("%s: MBIST_CTRL captured %05h, expected %05h", label, tap_out[16:0], expected));
    endtask

    // ========================================================================
    // Workload files
    // ========================================================================
    function word_queue_t read_hex(string path);
      word_queue_t   words;
      int            file;
      string         line;
      logic [1023:0] word;

      file = $fopen(path, "r");
      if (file == 0) begin
        fatal($sformatf("cannot open %s", path));
        return words;
      end

      while ($fgets(line, file) > 0) begin
        for (int i = 0; i + 1 < line.len(); i++)
          if (line.substr(i, i + 1) == "//") begin
            line = line.substr(0, i - 1);
            break;
          end
        if ($sscanf(line, "%h", word) == 1)
          words.push_back(word);
      end

      $fclose(file);
      return words;
    endfunction

    // ========================================================================
    // Test: workload
    // ========================================================================
    task test_workload();
      word_queue_t requests;
      word_queue_t responses;
      word_queue_t probes;
      word_queue_t triggers;
      word_queue_t counts;
      int          words;
      int          toggle_start;
      int          first_trigger;
      int          wrong;
      int          latency;
      longint      first_sample;
      longint      last_sample;
      int          left [3];
      int          now [3];
      real         bits_per_cycle;
      real         decisions_per_cycle;

      requests  = read_hex({WORKLOAD_DIR, "requests.hex"});
      responses = read_hex({WORKLOAD_DIR, "responses.hex"});
      probes    = read_hex({WORKLOAD_DIR, "probes.hex"});
      triggers  = read_hex({WORKLOAD_DIR, "trigger.hex"});
      counts    = read_hex({WORKLOAD_DIR, "count.hex"});
      if (errors != 0)
        return;

      if (counts.size() < 2) begin
        fatal("count.hex needs the word count and the start of the toggling segment");
        return;
      end
      words        = int'(counts[0]);
      toggle_start = int'(counts[1]);
      if (probes.size() != words || triggers.size() != words || toggle_start + 8 >= words) begin
        fatal($sformatf("count.hex gives %0d words toggling from %0d, probes.hex has %0d, trigger.hex %0d",
                        words, toggle_start, probes.size(), triggers.size()));
        return;
      end
      note($sformatf("%0d request words, %0d response words, %0d probe words, toggling from %0d",
                     requests.size(), responses.size(), words, toggle_start));

      start_run();
      bus.tck_running = 0;

      // configuration, arm, probe stream
      foreach (responses[i])
        bus.expected_responses.push_back(responses[i][31:0]);
      foreach (probes[i])
        bus.probe_words.push_back(probes[i]);
      foreach (requests[i])
        bus.queued_requests.push_back(requests[i][31:0]);

      // wait, with stall check
      left = '{-1, -1, -1};
      while (bus.queued_requests.size() + bus.expected_responses.size() + bus.probe_words.size() > 0 ||
             bus.probe_streaming) begin
        now = '{bus.queued_requests.size(), bus.expected_responses.size(), bus.probe_words.size()};
        if (now == left) begin
          fatal($sformatf("workload stalled with %0d request words, %0d responses and %0d probe words left",
                          now[0], now[1], now[2]));
          return;
        end
        left = now;
        wait_cycles(1000);
      end
      if (bus.wrong_count > 5)
        fail($sformatf("%0d of %0d response words wrong", bus.wrong_count, responses.size()));

      first_sample = bus.probe_first_edge;
      last_sample  = bus.probe_last_edge;
      wait_edge(last_sample + 10);

      wrong = 0;
      for (int i = 0; i < words; i++)
        if (bus.trig_log.exists(first_sample + i + 8) != triggers[i][0]) begin
          wrong++;
          if (wrong <= 5)
            fail($sformatf("probe word %0d (sampled at edge %0d): trig_out %0d at edge %0d, expected %0d",
                           i, first_sample + i, bus.trig_log.exists(first_sample + i + 8),
                           first_sample + i + 8, triggers[i][0]));
        end
      if (wrong > 5)
        fail($sformatf("%0d of %0d decisions wrong", wrong, words));

      // latency of the first trigger
      first_trigger = -1;
      foreach (triggers[i])
        if (triggers[i][0] && first_trigger < 0)
          first_trigger = i;
      latency = -1;
      if (first_trigger < 0)
        fail("the workload expects no trigger, so latency cannot be measured");
      else begin
        for (int l = 1; l <= 16 && latency < 0; l++)
          if (bus.trig_log.exists(first_sample + first_trigger + l))
            latency = l;
        if (latency < 0)
          fail($sformatf("no trigger within 16 edges of word %0d", first_trigger));
      end

      // throughput over the window
      bits_per_cycle      = 1024.0 * words / (last_sample - first_sample + 1);
      decisions_per_cycle = 1.0 * words / (last_sample - first_sample + 1);

      disarm();
      if (first_trigger >= 0)
        cfg.check(ADDR_STATUS, 32'h0000_0002, 32'h0000_0003);

      $display("FIGURE probe_bits_per_cycle %0d", int'(bits_per_cycle));
      $display("FIGURE decisions_per_cycle %0.3f", decisions_per_cycle);
      $display("FIGURE trigger_latency_cycles %0d", latency);
      $display("FIGURE peak_start_ns %0.1f", edge_ns(first_sample + toggle_start + 8));
      $display("FIGURE peak_end_ns %0.1f", edge_ns(last_sample));
    endtask

    // ========================================================================
    // Test: config
    // ========================================================================
    task test_config();
      register_t   registers [$];
      register_t   entry;
      logic [31:0] value;
      logic [31:0] word;
      logic [7:0]  status;
      longint      taken;
      longint      second_taken;
      int          tiles      [2] = '{0, 7};
      int          states     [3] = '{0, 9, 15};
      int          conditions [3] = '{0, 17, 31};
      logic [15:0] unmapped   [$];

      // implemented words and bits
      foreach (tiles[t]) begin
        registers.push_back('{tile_address(tiles[t], 16 * 0 + 0),  32'hFFFF_FFFF, 0});
        registers.push_back('{tile_address(tiles[t], 16 * 0 + 11), 32'hFFFF_FFFF, 0});
        registers.push_back('{tile_address(tiles[t], 16 * 3 + 5),  32'hFFFF_FFFF, 0});
        registers.push_back('{tile_address(tiles[t], 16 * (MATCHERS - 1) + 0),  32'hFFFF_FFFF, 0});
        registers.push_back('{tile_address(tiles[t], 16 * (MATCHERS - 1) + 11), 32'hFFFF_FFFF, 0});
        for (int r = 0; r < 4; r += 3) begin
          registers.push_back('{tile_address(tiles[t], 8'hC0 + 4 * r), 32'h0000_003F, 0});
          registers.push_back('{tile_address(tiles[t], 8'hC1 + 4 * r), 32'hFFFF_FFFF, 0});
          registers.push_back('{tile_address(tiles[t], 8'hC2 + 4 * r), 32'hFFFF_FFFF, 0});
        end
        for (int p = 0; p < 4; p++)
          registers.push_back('{tile_address(tiles[t], 8'hD0 + p), 32'h0000_0FFF, 0});
        for (int k = 0; k < 4; k++)
          registers.push_back('{tile_address(tiles[t], 8'hD8 + k), 32'h1F1F_1F1F, 0});
      end
      foreach (conditions[c]) begin
        registers.push_back('{leaf_address(conditions[c]), 32'h0000_FFFF, 0});
        registers.push_back('{node_address(conditions[c]), 32'h0000_7FFF, 0});
      end
      foreach (states[s]) begin
        registers.push_back('{transition_address(states[s], 0), 32'h0000_1F3F, 0});
        registers.push_back('{transition_address(states[s], 1), 32'h0000_1F3F, 0});
        registers.push_back('{masks_address(states[s]),         32'h0000_00FF, 0});
      end
      for (int i = 0; i < 4; i++)
        registers.push_back('{limit_address(i), 32'hFFFF_FFFF, 0});

      start_run();
      bus.tck_running = 0;

      // identity and reset values
      cfg.check(ADDR_ID, ID_VALUE);
      cfg.check(ADDR_ARM, 32'h0);
      cfg.check(ADDR_LUT_LOST, 32'h1);
      cfg.check(ADDR_STATUS, 32'h0000_0004);
      for (int i = 0; i < 4; i++)
        cfg.check(value_address(i), 32'h0);
      foreach (registers[i])
        cfg.check(registers[i].address, 32'h0);

      // write and read back
      foreach (registers[i]) begin
        cfg.write(registers[i].address, 32'hFFFF_FFFF);
        cfg.check(registers[i].address, registers[i].mask);
        registers[i].value = $urandom & registers[i].mask;
        cfg.write(registers[i].address, registers[i].value);
        cfg.check(registers[i].address, registers[i].value);
      end

      registers.push_back('{lut_address(0, 0),     32'hFFFF_FFFF, 32'hA5A5_0001});
      registers.push_back('{lut_address(0, 255),   32'hFFFF_FFFF, 32'h8000_00FF});
      registers.push_back('{lut_address(5, 8'h5A), 32'hFFFF_FFFF, 32'h1234_5A5A});
      registers.push_back('{lut_address(8, 8'h81), 32'hFFFF_FFFF, 32'hFEDC_BA98});
      registers.push_back('{lut_address(15, 0),    32'hFFFF_FFFF, 32'h0F0F_0F0F});
      registers.push_back('{lut_address(15, 255),  32'hFFFF_FFFF, 32'hFFFF_FFFF});
      foreach (registers[i])
        if (registers[i].address[15:12] == 4'h2) begin
          cfg.write(registers[i].address, registers[i].value);
          cfg.check(registers[i].address, registers[i].value);
        end

      cfg.write(ADDR_LUT_LOST, 32'hFFFF_FFFE);
      cfg.check(ADDR_LUT_LOST, 32'h0);
      cfg.write(ADDR_LUT_LOST, 32'hFFFF_FFFF);
      cfg.check(ADDR_LUT_LOST, 32'h1);
      cfg.write(ADDR_LUT_LOST, 32'h0);
      cfg.check(ADDR_STATUS, 32'h0000_0000);

      // unmapped addresses
      unmapped = '{16'h0004, 16'h00FF, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h3040, 16'h3FFF,
                   16'h4003, 16'h403F, 16'h4044, 16'h404F, 16'h4054, 16'h4FFF, 16'h5000,
                   16'h8000, 16'hFFFF};
      foreach (unmapped[i]) begin
        cfg.check(unmapped[i], 32'h0, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
        cfg.write(unmapped[i], 32'hFFFF_FFFF, ST_BAD_ADDRESS);
      end

      // unbuilt tile words
      unmapped = '{tile_address(0, 8'h0C), tile_address(0, 8'h0F), tile_address(0, 16 * (MATCHERS - 1) + 12),
                   tile_address(0, 16 * MATCHERS), tile_address(0, 16 * MATCHERS + 11),
                   tile_address(0, 8'hBF), tile_address(0, 8'hC3), tile_address(0, 8'hCF),
                   tile_address(0, 8'hD4), tile_address(0, 8'hD7), tile_address(0, 8'hDC),
                   tile_address(0, 8'hFF), tile_address(6, 16 * MATCHERS + 5), tile_address(7, 8'hE0)};
      foreach (unmapped[i]) begin
        cfg.check(unmapped[i], 32'h0, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
        cfg.write(unmapped[i], 32'hFFFF_FFFF, ST_BAD_ADDRESS);
      end

      // read-only registers
      cfg.write(ADDR_ID, 32'h0, ST_BAD_ADDRESS);
      cfg.write(ADDR_STATUS, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
      for (int i = 0; i < 4; i++)
        cfg.write(value_address(i), 32'hFFFF_FFFF, ST_BAD_ADDRESS);
      cfg.check(ADDR_ID, ID_VALUE);
      cfg.check(ADDR_STATUS, 32'h0000_0000);

      // invalid opcodes, no data word
      for (int op = 2; op < 8; op++) begin
        cfg.request(3'(op), ADDR_ARM, 32'h0, status, value);
        if (status !== ST_BAD_OPCODE)
          fail($sformatf("opcode %0d: status %s", op, status_name(status)));
        cfg.check(ADDR_ID, ID_VALUE);
      end
      cfg.check(ADDR_ARM, 32'h0);

      // reserved header bits are ignored
      cfg.request(OP_READ, ADDR_ID, 32'h0, status, value, 8'hFF);
      if (status !== ST_OK || value !== ID_VALUE)
        fail($sformatf("read with reserved bits set: status %s, data %08h", status_name(status), value));

      // dropped non-header words
      word     = {4'hB, 1'b0, OP_READ, 8'h00, ADDR_ID};
      word[27] = ^word;
      cfg.put_word(word, taken);
      cfg.put_word(make_header(OP_WRITE, ADDR_ARM) ^ 32'h0800_0000, taken);
      word     = {RESPONSE_MARKER, 1'b0, OP_READ, 8'h00, ADDR_ID};
      word[27] = ^word;
      cfg.put_word(word, taken);
      cfg.put_word(32'h0000_0000, taken);
      wait_cycles(30);
      if (bus.responses.size() != 0)
        fail($sformatf("%0d response words for dropped request words", bus.responses.size()));
      cfg.put_word(make_header(OP_READ, ADDR_STATUS) ^ 32'h0800_0000, taken);
      cfg.check(ADDR_ID, ID_VALUE);
      cfg.check(ADDR_STATUS, 32'h0005_0000);

      // requests while armed
      arm();
      cfg.check(ADDR_STATUS, 32'h0005_0001, 32'h00FF_000D);
      cfg.check(ADDR_ARM, 32'h1);
      entry = registers[0];
      cfg.write(entry.address, ~entry.value, ST_ARMED);
      cfg.check(entry.address, entry.value);
      cfg.write(lut_address(5, 8'h5A), 32'h0, ST_ARMED);
      cfg.check(lut_address(5, 8'h5A), 32'h0, 32'hFFFF_FFFF, ST_ARMED);
      cfg.write(leaf_address(17), 32'h0, ST_ARMED);
      cfg.write(node_address(31), 32'h0, ST_ARMED);
      cfg.write(transition_address(9, 1), 32'h0, ST_ARMED);
      cfg.write(masks_address(15), 32'h0, ST_ARMED);
      cfg.write(limit_address(2), 32'h0, ST_ARMED);
      cfg.check(value_address(2), 32'h0, 32'h0);
      cfg.write(16'h5000, 32'h0, ST_BAD_ADDRESS);
      cfg.check(16'h5000, 32'h0, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
      cfg.write(ADDR_ID, 32'h0, ST_BAD_ADDRESS);
      cfg.write(tile_address(0, 16 * MATCHERS), 32'h0, ST_BAD_ADDRESS);
      cfg.request(3'd5, ADDR_ARM, 32'h0, status, value);
      if (status !== ST_BAD_OPCODE)
        fail($sformatf("opcode 5 while armed: status %s", status_name(status)));
      arm();
      cfg.check(ADDR_ARM, 32'h1);
      cfg.write(ADDR_LUT_LOST, 32'h1);
      cfg.check(ADDR_STATUS, 32'h0005_0005, 32'h00FF_000D);
      cfg.write(ADDR_LUT_LOST, 32'h0);
      disarm();
      cfg.check(ADDR_ARM, 32'h0);
      disarm();
      cfg.check(ADDR_STATUS, 32'h0005_0000, 32'h00FF_000D);

      // back-pressure holds the next header
      bus.ready_mode = READY_LOW;
      cfg.put_word(make_header(OP_READ, ADDR_ID), taken);
      wait_cycles(20);
      if (bus.cfg_rsp_valid !== 1'b1)
        fail("no response word offered 20 cycles after a read");
      fork
        cfg.put_word(make_header(OP_READ, ADDR_LUT_LOST), second_taken);
        begin
          wait_cycles(25);
          bus.ready_mode = READY_HIGH;
        end
      join
      cfg.wait_responses(4, "two reads under back-pressure");
      if (bus.responses[1] !== ID_VALUE || bus.responses[3] !== 32'h0)
        fail($sformatf("reads under back-pressure gave %08h and %08h", bus.responses[1], bus.responses[3]));
      if (second_taken <= bus.response_edges[1])
        fail($sformatf("next header taken at edge %0d, response to the previous read ended at edge %0d",
                       second_taken, bus.response_edges[1]));
      cfg.forget_responses();

      // read back under random back-pressure
      bus.ready_mode = READY_RANDOM;
      foreach (registers[i])
        cfg.check(registers[i].address, registers[i].value);
      bus.ready_mode = READY_HIGH;

      // dropped-word count saturates
      repeat (300)
        cfg.put_word(32'h0000_0000, taken);
      cfg.check(ADDR_STATUS, 32'h00FF_0000, 32'h00FF_0000);

      // every tree and sequencer word, with a value and then its complement
      registers.delete();
      for (int c = 0; c < 32; c++) begin
        registers.push_back('{leaf_address(c), 32'h0000_FFFF, $urandom});
        registers.push_back('{node_address(c), 32'h0000_7FFF, $urandom});
      end
      for (int s = 0; s < 16; s++) begin
        registers.push_back('{transition_address(s, 0), 32'h0000_1F3F, $urandom});
        registers.push_back('{transition_address(s, 1), 32'h0000_1F3F, $urandom});
        registers.push_back('{masks_address(s),         32'h0000_00FF, $urandom});
      end
      for (int pass = 0; pass < 2; pass++) begin
        foreach (registers[i])
          cfg.write(registers[i].address, registers[i].value);
        foreach (registers[i])
          cfg.check(registers[i].address, registers[i].value & registers[i].mask);
        foreach (registers[i])
          registers[i].value = ~registers[i].value;
      end
    endtask

    // ========================================================================
    // Test: sequencer
    // ========================================================================
    task test_sequencer();
      longint first;
      longint from;
      longint trigger_edge;
      int     limits [3] = '{3, 1, 0};

      start_run();
      bus.tck_running = 0;
      write_probe_config();

      // priority and trigger bits
      program_state(0, transition_word(0, 1, 1),            transition_word(1, 2, 0));
      program_state(1, transition_word(2, 0, 0),            transition_word(SELECT_NEVER, 1, 1));
      program_state(2, transition_word(2, 0, 0),            transition_word(63, 2, 1));
      arm();
      cfg.check(ADDR_STATUS, 32'h0000_0001, 32'h0000_0F0F);
      from = edge_count;
      drive_nibbles('{4'b0011, 4'b0000, 4'b0100, 4'b0010, 4'b0001, 4'b0100, 4'b0001}, first);
      expect_triggers(from, first + 24, '{first + 8, first + 14}, "transition priority");
      cfg.check(ADDR_STATUS, 32'h0000_0103, 32'h0000_0F0F);

      // sticky TRIGGERED
      arm();
      cfg.check(ADDR_STATUS, 32'h0000_0103, 32'h0000_0F0F);
      disarm();
      cfg.check(ADDR_STATUS, 32'h0000_0002, 32'h0000_0003);
      arm();
      cfg.check(ADDR_STATUS, 32'h0000_0001, 32'h0000_0F0F);

      // always and never selects
      disarm();
      program_state(0, transition_word(0, 5, 0),            transition_word(40, 0, 1));
      program_state(5, transition_word(SELECT_NEVER, 0, 1), transition_word(SELECT_ALWAYS, 6, 1));
      program_state(6, transition_word(63, 0, 1),           transition_word(50, 0, 1));
      arm();
      from = edge_count;
      drive_nibbles('{4'b0001}, first);
      expect_triggers(from, first + 24, '{first + 9}, "always and never");
      cfg.check(ADDR_STATUS, 32'h0000_0603, 32'h0000_0F0F);

      // S1 counts to the limit, S2 clears the counter and S3 waits for its flag.
      disarm();
      program_state(0, transition_word(0, 1, 0),               transition_word(SELECT_NEVER, 0, 0));
      program_state(1, transition_word(SELECT_FLAG + 0, 2, 0), transition_word(SELECT_NEVER, 1, 0), masks_word(4'b0001, 4'b0000));
      program_state(2, transition_word(SELECT_ALWAYS, 3, 0),   transition_word(SELECT_NEVER, 2, 0), masks_word(4'b0000, 4'b0001));
      program_state(3, transition_word(SELECT_FLAG + 0, 4, 1), transition_word(SELECT_NEVER, 3, 0), masks_word(4'b0001, 4'b0000));
      program_state(4, transition_word(SELECT_NEVER, 4, 0),    transition_word(SELECT_NEVER, 4, 0));
      foreach (limits[i]) begin
        cfg.write(limit_address(0), limits[i]);
        arm();
        from = edge_count;
        drive_nibbles('{4'b0001}, first);
        trigger_edge = first + 8 + ((limits[i] == 0) ? 3 : 2 * limits[i] + 3);
        expect_triggers(from, trigger_edge + 8, '{trigger_edge}, $sformatf("flag after clear, limit %0d", limits[i]));
        cfg.check(value_address(0), limits[i]);
        cfg.check(ADDR_STATUS, 32'h0000_0403, 32'h0000_0F0F);
        disarm();
      end

      // clear, increment and saturation
      cfg.write(limit_address(1), 32'd5);
      cfg.write(limit_address(2), 32'd20);
      cfg.write(limit_address(3), 32'd0);
      program_state(0, transition_word(SELECT_FLAG + 1, 8, 1), transition_word(SELECT_FLAG + 2, 7, 1), masks_word(4'b1110, 4'b0010));
      program_state(7, transition_word(SELECT_NEVER, 0, 0),    transition_word(SELECT_NEVER, 0, 0));
      program_state(8, transition_word(SELECT_NEVER, 0, 0),    transition_word(SELECT_NEVER, 0, 0));
      arm();
      from = edge_count;
      wait_cycles(40);
      cfg.check(value_address(0), 32'd0);
      cfg.check(value_address(1), 32'd0);
      cfg.check(value_address(2), 32'd20);
      cfg.check(value_address(3), 32'd0);
      cfg.check(ADDR_STATUS, 32'h0000_0703, 32'h0000_0F0F);
      if (count_triggers(from, edge_count - 1) != 1)
        fail($sformatf("saturation: %0d triggers, expected 1", count_triggers(from, edge_count - 1)));

      // arming clears the counters
      disarm();
      program_state(0, transition_word(SELECT_NEVER, 0, 0),    transition_word(SELECT_NEVER, 0, 0));
      arm();
      cfg.check(value_address(2), 32'd0);

      // no decision while disarmed
      disarm();
      program_state(0, transition_word(0, 0, 1),               transition_word(SELECT_NEVER, 0, 0));
      from            = edge_count;
      bus.probe_in[0] = 1'b1;
      wait_cycles(30);
      bus.probe_in[0] = 1'b0;
      arm();
      wait_cycles(20);
      if (count_triggers(from, edge_count - 1) != 0)
        fail($sformatf("%0d triggers from words sampled before the arm", count_triggers(from, edge_count - 1)));
      from = edge_count;
      drive_nibbles('{4'b0001}, first);
      expect_triggers(from, first + 16, '{first + 8}, "first decision after the arm");
      disarm();
    endtask

    // ========================================================================
    // Test: reset (rst_n alone)
    // ========================================================================
    task test_reset();
      logic [127:0] tap_out;
      longint       from;
      longint       taken;

      start_run();
      write_probe_config();
      tap.instruction(IR_MBIST_CTRL);
      tap.shift_dr(CTRL_LENGTH, {16'hA5A5, 1'b0}, tap_out);
      cfg.write(tile_address(3, 8'hC1), 32'h1234_5678);
      program_state(0, transition_word(SELECT_ALWAYS, 0, 1), transition_word(SELECT_NEVER, 0, 0));
      arm();
      wait_cycles(12);
      if (count_triggers(edge_count - 4, edge_count - 1) != 4)
        fail("armed with an always-true transition, trig_out is not high every cycle");

      // write cut after its header
      cfg.put_word(make_header(OP_WRITE, tile_address(2, 8'hD0)), taken);
      from = edge_count;
      fork
        hold_reset(10);
        begin
          wait_cycles(6);
          cfg.put_word(make_header(OP_WRITE, ADDR_ARM) ^ 32'h0800_0000, taken);
        end
      join
      wait_ready();
      wait_cycles(30);
      if (bus.responses.size() != 0)
        fail($sformatf("%0d response words after a packet cut by rst_n", bus.responses.size()));
      cfg.forget_responses();
      if (count_triggers(from + 6, edge_count - 1) != 0)
        fail("trig_out high after rst_n");
      cfg.check(ADDR_STATUS, 32'h0001_0004);
      cfg.check(ADDR_ARM, 32'h0);
      cfg.check(ADDR_LUT_LOST, 32'h1);
      cfg.check(tile_address(3, 8'hC1), 32'h0);
      cfg.check(tile_address(2, 8'hD0), 32'h0);
      cfg.check(tile_address(0, 8'hD8), 32'h0);
      cfg.check(transition_address(0, 0), 32'h0);
      cfg.check(leaf_address(0), 32'h0);

      // the TAP keeps its state
      tap.shift_dr(CTRL_LENGTH, {16'hA5A5, 1'b0}, tap_out);
      if (tap_out[16:0] !== {16'hA5A5, 1'b0})
        fail($sformatf("MBIST_CTRL reads %05h after rst_n, expected %05h", tap_out[16:0], {16'hA5A5, 1'b0}));
      @(negedge bus.clk);

      // response waiting to be taken
      bus.ready_mode = READY_LOW;
      cfg.put_word(make_header(OP_READ, ADDR_ID), taken);
      wait_cycles(10);
      if (bus.cfg_rsp_valid !== 1'b1)
        fail("no response offered 10 cycles after a read");
      hold_reset(10);
      bus.ready_mode = READY_HIGH;
      wait_ready();
      wait_cycles(30);
      if (bus.responses.size() != 0)
        fail($sformatf("%0d response words survived rst_n", bus.responses.size()));
      cfg.forget_responses();

      // response cut after its header
      bus.take_limit = 1;
      cfg.put_word(make_header(OP_READ, ADDR_ID), taken);
      wait_cycles(10);
      if (bus.responses.size() != 1 || bus.cfg_rsp_valid !== 1'b1)
        fail("read response not split as planned");
      hold_reset(10);
      bus.take_limit = -1;
      wait_ready();
      wait_cycles(30);
      if (bus.responses.size() != 1)
        fail($sformatf("%0d response words after the header, expected none", bus.responses.size() - 1));
      cfg.forget_responses();

      // first-cycle tile write
      fork
        begin
          hold_reset(10);
          wait_ready();
        end
        begin
          wait_cycles(6);
          cfg.write(tile_address(7, 8'hC1), 32'hDEAD_BEEF);
        end
      join
      if (cfg.last_header_edge != ready_rise_edge)
        fail($sformatf("header taken at edge %0d, cfg_req_ready rose for edge %0d",
                       cfg.last_header_edge, ready_rise_edge));
      cfg.write(tile_address(0, 8'hC1), 32'h0BAD_F00D);
      cfg.check(tile_address(7, 8'hC1), 32'hDEAD_BEEF);
      cfg.check(tile_address(0, 8'hC1), 32'h0BAD_F00D);

      // arming needs LUT_LOST cleared
      program_state(0, transition_word(SELECT_ALWAYS, 0, 1), transition_word(SELECT_NEVER, 0, 0));
      cfg.write(ADDR_ARM, 32'h1, ST_LUT_LOST);
      cfg.check(ADDR_ARM, 32'h0);
      cfg.write(ADDR_LUT_LOST, 32'h0);
      arm();
      from = edge_count;
      wait_cycles(12);
      if (count_triggers(from, edge_count - 1) < 2)
        fail("no trigger after clearing LUT_LOST and arming");
      disarm();
      cfg.check(ADDR_STATUS, 32'h0000_0002, 32'h0000_000F);
    endtask

    // ========================================================================
    // Test: tap_reset (tap_trst_n alone)
    // ========================================================================
    task test_tap_reset();
      logic [127:0] tap_out;
      longint       first;
      longint       last;
      bit           tap_done;
      bit           sampled;

      start_run();
      write_probe_config();
      program_state(0, transition_word(0, 0, 1), transition_word(SELECT_NEVER, 0, 0));
      arm();

      bus.pattern_on = 1;
      first          = edge_count + 1;
      tap_done       = 0;
      fork
        begin
          tap.instruction(IR_MBIST_CTRL);
          tap.shift_dr(CTRL_LENGTH, {16'h0F0F, 1'b0}, tap_out);
          tap.move(1'b1);
          tap.move(1'b0);
          tap.move(1'b0);
          repeat (6)
            tap.step(1'b0, 1'b1, sampled);

          // The scan is cut, and tap_trst_n ends 3 ns before a rising edge with TMS low.
          #3.1;
          bus.tap_trst_n = 1'b0;
          #(3 * bus.tck_period - 6.1);
          bus.tap_trst_n = 1'b1;
          check_idcode("right after tap_trst_n");
          tap.instruction(IR_MBIST_CTRL);
          check_ctrl(17'h0, 17'h0, "after tap_trst_n");

          tap.reset_by_tms();
          check_idcode("after a TMS reset");
          tap_done = 1;
        end
        begin
          @(negedge bus.clk);
          while (!tap_done) begin
            cfg.check(ADDR_ID, ID_VALUE);
            cfg.check(ADDR_STATUS, 32'h0000_0001, 32'h0000_000D);
            cfg.check(tile_address(0, 8'hD8), 32'h0504_0302);
            cfg.write(ADDR_LUT_LOST, 32'h0);
          end
        end
      join
      bus.pattern_on = 0;
      last           = edge_count;
      bus.probe_in   = '0;
      check_pattern_triggers(first, last, "across tap_trst_n");
      cfg.check(ADDR_STATUS, 32'h0000_0003, 32'h0000_000F);
      disarm();
    endtask

    // ========================================================================
    // Test: mbist
    // ========================================================================
    task test_mbist();
      mbist_status_t status;
      mbist_status_t coupled;
      mbist_status_t aborted;
      bit            saw_busy;
      bit            ack;
      bit            busy;
      real           requested;

      start_run();

      clear_faults();
      add_stuck(0, 8'h00, 31, 1'b1);
      run_mbist(16'hFFFF, outcome(1, 1, 0, 0, 0, 8'h00, 1, 32'h8000_0000, 16'h0001), "bank 0 address 0");
      cfg.check(ADDR_LUT_LOST, 32'h1);
      cfg.check(ADDR_STATUS, 32'h0000_0004, 32'h0000_000F);

      // Banks 6 and 12 fail together in element 4 only, bank 13 in element
      // 5 only, and bank 3 fails first but is not enabled.
      clear_faults();
      add_stuck(3, 8'h10, 5, 1'b1);
      add_coupling(6,  8'h40, 1'b1, 8'h41, 9,  1'b0);
      add_coupling(6,  8'h40, 1'b1, 8'h41, 20, 1'b0);
      add_coupling(12, 8'h40, 1'b1, 8'h41, 3,  1'b0);
      add_coupling(13, 8'h80, 1'b0, 8'h90, 0,  1'b1);
      coupled = outcome(1, 1, 0, 0, 6, 8'h41, 4, 32'h0010_0200, 16'h3040);
      tap.mbist_request(16'hFFF7);
      tap.mbist_wait_ack(status, saw_busy, "coupling faults");
      if (!saw_busy)
        fail("coupling faults: BUSY never seen before ACK");
      compare_status(status, coupled, "coupling faults");

      // result kept through rst_n
      @(negedge bus.clk);
      hold_reset(6);
      wait_ready();
      tap.mbist_read(status);
      compare_status(status, coupled, "coupling faults, read after rst_n");
      tap.reset_by_trst();
      @(negedge bus.clk);

      // rst_n during a run
      clear_faults();
      add_stuck(5, 8'h03, 17, 1'b1);
      aborted = outcome(0, 1, 0, 1, 5, 8'h03, 1, 32'h0002_0000, 16'h0020);
      tap.mbist_request(16'hFFFF);
      requested = $realtime;
      @(negedge bus.clk);
      wait_mbist_hold(1, "run to abort");
      if ($realtime < requested + 700.0)
        #(requested + 700.0 - $realtime);
      @(negedge bus.clk);
      hold_reset(6);
      wait_ready();
      tap.mbist_wait_ack(status, saw_busy, "aborted run");
      compare_status(status, aborted, "aborted run");

      // no restart while requested
      @(negedge bus.clk);
      cfg.write(lut_address(5, 8'h44), 32'h0FAC_E0FF);
      wait_cycles(300);
      cfg.check(ADDR_STATUS, 32'h0000_0004, 32'h0000_000F);
      cfg.check(lut_address(5, 8'h44), 32'h0FAC_E0FF);
      tap.mbist_poll(ack, busy);
      if (!ack || busy)
        fail($sformatf("aborted run, 300 cycles later: ACK %0d, BUSY %0d", ack, busy));
      @(negedge bus.clk);
      tap.mbist_release(16'hFFFF, "aborted run");
      clear_faults();
    endtask

    // ========================================================================
    // Test: tap
    // ========================================================================
    task test_tap();
      start_run();
      tap_checks();
    endtask

    // ========================================================================
    // Test: matcher_words (every matcher word of every tile)
    // ========================================================================
    task test_matcher_words();
      tile_sweep sweep;

      start_run();
      bus.tck_running = 0;
      sweep = new(bus, cfg);
      sweep.run_words();

      // every tile word back to 0 after the shortest rst_n allowed
      sweep.fill_words();
      hold_reset(2);
      wait_ready();
      sweep.reset_values();
      note($sformatf("tile words after rst_n checked by edge %0d", edge_count));
    endtask

    // TAP checks beside the tile sweep, which leaves the TAP alone
    task test_tiles();
      tile_sweep sweep;

      start_run();
      sweep = new(bus, cfg);
      fork
        begin
          tap_checks();
          bus.tck_running = 0;
        end
        sweep.run();
      join
    endtask

    task tap_checks();
      logic [127:0] tap_out;
      logic [3:0]   captured;
      logic [3:0]   unlisted [2] = '{4'h0, 4'hB};

      check_idcode("after tap_trst_n", 1'b1);

      tap.instruction(IR_BYPASS);
      check_bypass("BYPASS");
      foreach (unlisted[i]) begin
        tap.instruction(unlisted[i]);
        check_bypass($sformatf("instruction %h", unlisted[i]));
      end
      tap.instruction(IR_IDCODE);
      check_idcode("IDCODE");

      // MBIST_CTRL length and update
      tap.instruction(IR_MBIST_CTRL);
      tap.shift_dr(CTRL_LENGTH + 8, {16'hC3A5, 1'b0, 8'h3C}, tap_out);
      if (tap_out[16:0] !== '0 || tap_out[24:17] !== 8'h3C)
        fail($sformatf("MBIST_CTRL length or reset value: scan gave %07h", tap_out[24:0]));
      check_ctrl({16'hC3A5, 1'b0}, {16'h5A5A, 1'b0}, "update");

      // reset by TMS
      tap.reset_by_tms();
      check_idcode("after TMS reset");
      tap.instruction(IR_MBIST_CTRL);
      check_ctrl(17'h0, 17'h0, "after TMS reset");

      // pause states and scans with no shift
      tap.shift_ir_paused(IR_MBIST_CTRL, captured);
      if (captured !== 4'b0001)
        fail($sformatf("Capture-IR through Pause-IR gave %b, expected 0001", captured));
      tap.shift_dr_paused(CTRL_LENGTH, 9, {16'h6C93, 1'b0}, tap_out);
      if (tap_out[16:0] !== 17'h0)
        fail($sformatf("MBIST_CTRL scan through Pause-DR gave %05h, expected 00000", tap_out[16:0]));
      tap.empty_dr_scan();
      check_ctrl({16'h6C93, 1'b0}, {16'h6C93, 1'b0}, "after a scan with no shift");
      tap.empty_ir_scan();
      check_idcode("after an instruction scan with no shift");
      tap.instruction(IR_MBIST_CTRL);
      check_ctrl({16'h6C93, 1'b0}, 17'h0, "through an instruction scan with no shift");
      @(negedge bus.clk);
    endtask

    // ========================================================================
    // Test: arm_order (a write and the arm in the next packet)
    // ========================================================================
    task arm_order_round(input string label, input write_list_t old_writes, input write_list_t new_writes);
      longint from;

      foreach (old_writes[i])
        cfg.write(old_writes[i].address, old_writes[i].data);
      arm();
      from = edge_count;
      wait_cycles(16);
      if (count_triggers(from, edge_count - 1) < 4)
        fail($sformatf("%s: the old configuration does not trigger", label));
      disarm();

      foreach (new_writes[i])
        cfg.write(new_writes[i].address, new_writes[i].data);
      from = edge_count;
      arm();
      wait_cycles(30);
      if (count_triggers(from, edge_count - 1) != 0)
        fail($sformatf("%s: %0d triggers after the rewrite and arm", label, count_triggers(from, edge_count - 1)));
      disarm();
    endtask

    task test_arm_order();
      longint from;
      longint first;

      start_run();
      bus.tck_running = 0;

      // event 0 as condition 0
      cfg.write(lut_address(0, 0), 32'h0);
      cfg.write(lut_address(0, 1), 32'h1);
      cfg.write(leaf_address(0), 32'h1);
      cfg.write(ADDR_LUT_LOST, 32'h0);
      program_state(0, transition_word(0, 0, 1), transition_word(SELECT_NEVER, 0, 0));

      bus.pattern_zero[100] = 1'b1;
      bus.pattern_on        = 1;

      arm_order_round("matcher",
                      '{'{tile_address(0, 8'hD8), 32'h2}, '{tile_address(0, 7), 32'h0}},
                      '{'{tile_address(0, 7), 32'h10}});
      arm_order_round("range",
                      '{'{tile_address(0, 8'hD8), 32'd12}, '{tile_address(0, 8'hC0), 32'h20},
                        '{tile_address(0, 8'hC1), 32'h0}, '{tile_address(0, 8'hC2), 32'hFFFF_FFFF}},
                      '{'{tile_address(0, 8'hC0), 32'h30}});
      arm_order_round("pair",
                      '{'{tile_address(0, 8'hD8), 32'd16}, '{tile_address(0, 8'hD0), 32'h0811}},
                      '{'{tile_address(0, 8'hD0), 32'h0711}});
      arm_order_round("event select",
                      '{'{tile_address(0, 8'hD8), 32'd1}},
                      '{'{tile_address(0, 8'hD8), 32'd0}});
      arm_order_round("LUT entry",
                      '{'{tile_address(0, 8'hD8), 32'd1}, '{lut_address(0, 1), 32'h1}},
                      '{'{lut_address(0, 1), 32'h0}});
      arm_order_round("condition tree",
                      '{'{lut_address(0, 1), 32'h1}, '{leaf_address(0), 32'h1}},
                      '{'{leaf_address(0), 32'h0}});
      arm_order_round("sequencer",
                      '{'{leaf_address(0), 32'h1}, '{transition_address(0, 0), transition_word(0, 0, 1)}},
                      '{'{transition_address(0, 0), transition_word(SELECT_NEVER, 0, 1)}});

      // rewritten matcher still triggers
      bus.pattern_on = 0;
      bus.probe_in   = '0;
      program_state(0, transition_word(0, 0, 1), transition_word(SELECT_NEVER, 0, 0));
      cfg.write(tile_address(0, 8'hD8), 32'h2);
      arm();
      from                = edge_count;
      first               = edge_count + 1;
      bus.probe_in[100]   = 1'b1;
      @(negedge bus.clk);
      bus.probe_in[100]   = 1'b0;
      expect_triggers(from, first + 16, '{first + 8}, "rewritten matcher");
      disarm();
    endtask

    // ========================================================================
    // Test: ownership (MBIST, arming and LUT access)
    // ========================================================================
    task test_ownership();
      mbist_status_t status;
      logic [127:0]  tap_out;
      bit            saw_busy;
      longint        from;
      longint        last;

      start_run();
      cfg.write(lut_address(2, 7), 32'h600D_CAFE);
      program_state(0, transition_word(SELECT_ALWAYS, 0, 1), transition_word(SELECT_NEVER, 0, 0));
      cfg.write(ADDR_LUT_LOST, 32'h0);
      arm();
      wait_cycles(10);

      // request while armed
      from = edge_count;
      tap.mbist_request(16'hFFFF);
      tap.mbist_wait_ack(status, saw_busy, "request while armed", 1'b0);
      compare_status(status, outcome(0, 0, 1, 0), "request while armed");
      if (saw_busy)
        fail("request while armed: BUSY seen");
      @(negedge bus.clk);
      cfg.check(ADDR_STATUS, 32'h0000_0001, 32'h0000_000D);
      tap.reset_by_trst();
      @(negedge bus.clk);
      last = edge_count - 1;
      if (count_triggers(from + 1, last) != last - from)
        fail($sformatf("trig_out missed %0d cycles while a refused request came and went",
                       last - from - count_triggers(from + 1, last)));
      disarm();
      cfg.check(lut_address(2, 7), 32'h600D_CAFE);

      // good memories, access refused
      tap.mbist_request(16'hFFFF);
      @(negedge bus.clk);
      wait_mbist_hold(1, "granted run");
      bus.trig_low = 1;
      cfg.write(ADDR_ARM, 32'h1, ST_MBIST_BUSY);
      cfg.check(ADDR_ARM, 32'h0);
      cfg.write(lut_address(2, 7), 32'h0, ST_MBIST_BUSY);
      cfg.check(lut_address(2, 7), 32'h0, 32'hFFFF_FFFF, ST_MBIST_BUSY);
      cfg.write(ADDR_LUT_LOST, 32'h0, ST_MBIST_BUSY);
      cfg.check(ADDR_LUT_LOST, 32'h1);
      cfg.check(ADDR_STATUS, 32'h0000_000C, 32'h0000_000D);

      tap.mbist_wait_ack(status, saw_busy, "granted run");
      compare_status(status, outcome(1, 0, 0, 0), "granted run");
      if (!saw_busy)
        fail("granted run: BUSY never seen before ACK");
      tap.mbist_release(16'hFFFF, "granted run", 1'b1);
      @(negedge bus.clk);
      wait_mbist_hold(0, "after the run");
      bus.trig_low = 0;

      // arming needs LUT_LOST cleared
      cfg.write(ADDR_ARM, 32'h1, ST_LUT_LOST);
      cfg.check(ADDR_ARM, 32'h0);
      cfg.write(ADDR_LUT_LOST, 32'h0);
      arm();
      from = edge_count;
      wait_cycles(12);
      if (count_triggers(from, edge_count - 1) < 2)
        fail("no trigger after the LUT was released");

      // rst_n falls with the tck edge that applies a request while armed, so
      // the reset reaches the MBIST controller in the cycle that reports the
      // refusal, and the request ends aborted
      tap.instruction(IR_MBIST_CTRL);
      tap.shift_dr_to_exit(CTRL_LENGTH, {16'hFFFF, 1'b1}, tap_out);
      tap.move(1'b1);
      fork
        tap.move(1'b0);
        begin
          @(negedge bus.tap_tck);
          bus.rst_n        = 1'b0;
          bus.stream_check = 0;
        end
      join
      wait_cycles(8);
      release_rst();
      wait_ready();
      tap.mbist_wait_ack(status, saw_busy, "refusal cut by rst_n", 1'b0);
      compare_status(status, outcome(0, 0, 0, 1), "refusal cut by rst_n");
      tap.mbist_release(16'hFFFF, "refusal cut by rst_n");
      cfg.check(ADDR_STATUS, 32'h0000_0004, 32'h0000_000F);
    endtask

    // ========================================================================
    // Test: drain (disarm drain, TAP resets and MBIST)
    // ========================================================================

    // The request passes Pause-DR and reaches Update-DR three and a half tck
    // periods after the tck falling edge that leaves Exit1-DR. Offsets count
    // clk edges from the next clk falling edge, and the ARM data word is
    // taken at the given offset.
    task race_shot(input int offset, input logic [31:0] arm_value,
                   output logic [7:0] status, output longint data_offset,
                   output longint response_offset);
      logic [127:0] unused_tap;
      logic [31:0]  unused_data;
      longint       base;

      tap.instruction(IR_MBIST_CTRL);
      tap.shift_dr_to_exit(CTRL_LENGTH, {16'hFFFF, 1'b1}, unused_tap);
      fork
        begin
          tap.move(1'b0);
          tap.move(1'b0);
          tap.move(1'b1);
          tap.move(1'b1);
          tap.move(1'b0);
        end
        begin
          @(negedge bus.tap_tck);
          @(negedge bus.clk);
          base = edge_count;
          wait_edge(base + offset - 2);
          cfg.request(OP_WRITE, ADDR_ARM, arm_value, status, unused_data);
          data_offset     = cfg.last_data_edge - base;
          response_offset = cfg.last_response_edge - base;
        end
      join
    endtask

    // A granted run is cut by tap_trst_n at the tck edge where race_shot
    // applies its request, and the ARM data word is taken at the offset.
    task guard_shot(input int offset, output logic [7:0] status, output longint data_offset);
      logic [31:0] unused_data;
      longint      base;

      tap.mbist_request(16'hFFFF);
      @(negedge bus.clk);
      wait_mbist_hold(1, "run to cut");
      fork
        begin
          repeat (5)
            @(negedge bus.tap_tck);
          bus.tap_trst_n = 1'b0;
        end
        begin
          @(negedge bus.tap_tck);
          @(negedge bus.clk);
          base = edge_count;
          wait_edge(base + offset - 2);
          cfg.request(OP_WRITE, ADDR_ARM, 32'h1, status, unused_data);
          data_offset = cfg.last_data_edge - base;
        end
      join
      #(1.5 * bus.tck_period);
      bus.tap_trst_n = 1'b1;
      tap.move(1'b0);
      @(negedge bus.clk);
      wait_mbist_hold(0, "run cut");
    endtask

    task race_cleanup();
      logic [31:0] value;

      tap.reset_by_trst();
      @(negedge bus.clk);
      wait_mbist_hold(0, "race cleanup");
      cfg.read(ADDR_ARM, value);
      if (value[0])
        disarm();
      cfg.write(ADDR_LUT_LOST, 32'h0);
    endtask

    task test_drain();
      mbist_status_t status;
      bit            saw_busy;
      logic [7:0]    result;
      longint        first;
      longint        last;
      longint        data_edge;
      longint        response_edge;
      longint        last_trigger;
      longint        data_offset;
      longint        response_offset;
      longint        drain;
      longint        boundary;
      int            low;
      int            high;
      int            middle;
      bit            calibrated;
      bit            ack;
      bit            busy;
      real           requested;

      start_run();
      write_probe_config();
      program_state(0, transition_word(0, 0, 1), transition_word(SELECT_NEVER, 0, 0));

      // decisions up to the disarm
      arm();
      first          = edge_count + 1;
      bus.pattern_on = 1;
      wait_cycles(24);
      bus.pattern_one[0] = 1'b1;
      wait_cycles(4);
      disarm();
      data_edge     = cfg.last_data_edge;
      response_edge = cfg.last_response_edge;
      wait_cycles(20);
      bus.pattern_on     = 0;
      bus.pattern_one[0] = 1'b0;
      bus.probe_in       = '0;
      last               = edge_count - 1;
      check_pattern_triggers(first, data_edge, "before the disarm");

      last_trigger = 0;
      for (longint e = data_edge + 8; e <= last; e++)
        if (bus.trig_log.exists(e))
          last_trigger = e;
      if (last_trigger == 0)
        fail($sformatf("word sampled at edge %0d with the disarm data word did not trigger", data_edge));
      else if (count_triggers(data_edge + 8, last_trigger) != last_trigger - data_edge - 7)
        fail("trig_out fell during the drain while every word had bit 0 set");
      if (response_edge < last_trigger)
        fail($sformatf("disarm response at edge %0d, before the last decision at edge %0d",
                       response_edge, last_trigger));
      note($sformatf("disarm data word at edge %0d, last decision at %0d, response at %0d",
                     data_edge, last_trigger, response_edge));

      // The bisection finds the last offset at which an ARM write still
      // beats the MBIST request. A disarm written three edges earlier is
      // then decoded about three edges before the request is seen, which
      // puts the request inside the drain.
      bus.pattern_one[0] = 1'b1;
      bus.pattern_on     = 1;
      calibrated         = 1;
      low                = 48;
      high               = 112;
      race_shot(low, 32'h1, result, boundary, response_offset);
      race_cleanup();
      if (result !== ST_OK) begin
        fail($sformatf("ARM written long before the MBIST request: %s", status_name(result)));
        calibrated = 0;
      end
      race_shot(high, 32'h1, result, data_offset, response_offset);
      race_cleanup();
      if (result !== ST_MBIST_BUSY) begin
        fail($sformatf("ARM written long after the MBIST request: %s", status_name(result)));
        calibrated = 0;
      end
      while (calibrated && high - low > 1) begin
        middle = (low + high) / 2;
        race_shot(middle, 32'h1, result, data_offset, response_offset);
        race_cleanup();
        if (result === ST_OK) begin
          low      = middle;
          boundary = data_offset;
        end
        else if (result === ST_MBIST_BUSY)
          high = middle;
        else begin
          fail($sformatf("ARM write during the calibration: %s", status_name(result)));
          calibrated = 0;
        end
      end
      note($sformatf("an ARM data word at offset %0d or earlier beats the MBIST request", boundary));

      // request inside the drain
      if (calibrated) begin
        arm();
        wait_cycles(12);
        race_shot(low - 3, 32'h0, result, data_offset, response_offset);
        drain = response_offset - data_offset;
        if (data_offset != boundary - 3)
          fail($sformatf("disarm data word at offset %0d, wanted %0d", data_offset, boundary - 3));
        tap.mbist_wait_ack(status, saw_busy, "request in the drain", 1'b0);
        compare_status(status, outcome(0, 0, 1, 0), "request in the drain");
        @(negedge bus.clk);
        cfg.check(ADDR_LUT_LOST, 32'h0);
        tap.mbist_release(16'hFFFF, "request in the drain");
        @(negedge bus.clk);
        note($sformatf("disarm response %0d edges after its data word", drain));

        // request after the drain
        arm();
        wait_cycles(12);
        race_shot(low - 3 - int'(drain) - 6, 32'h0, result, data_offset, response_offset);
        @(negedge bus.clk);
        wait_mbist_hold(1, "request after the drain");
        race_cleanup();

        // The TAP reset crosses to clk as the request does, so a run cut at
        // the calibrated tck edge releases the SRAMs where a request would
        // be granted, and the hold lasts four more cycles. An ARM data word
        // at boundary + 4 meets the hold and one at boundary + 5 meets
        // LUT_LOST.
        for (int extra = 4; extra <= 5; extra++) begin
          guard_shot(low + extra, result, data_offset);
          if (data_offset != boundary + extra)
            fail($sformatf("ARM data word after the cut at offset %0d, wanted %0d", data_offset, boundary + extra));
          else if (result !== ((extra == 4) ? ST_MBIST_BUSY : ST_LUT_LOST))
            fail($sformatf("ARM data word %0d edges after a run was cut: %s", extra, status_name(result)));
        end
        cfg.write(ADDR_LUT_LOST, 32'h0);
      end
      bus.pattern_on     = 0;
      bus.pattern_one[0] = 1'b0;
      bus.probe_in       = '0;

      // tap_trst_n during a run
      tap.mbist_request(16'hFFFF);
      requested = $realtime;
      @(negedge bus.clk);
      wait_mbist_hold(1, "run cut by tap_trst_n");
      wait_cycles(300);
      tap.reset_by_trst();
      @(negedge bus.clk);
      wait_mbist_hold(0, "run cut by tap_trst_n");
      tap.instruction(IR_MBIST_STATUS);
      tap.mbist_read(status);
      compare_status(status, idle_status(), "run cut by tap_trst_n");
      tap.instruction(IR_MBIST_CTRL);
      check_ctrl(17'h0, 17'h0, "after tap_trst_n in a run");

      // TMS reset during a run
      tap.mbist_request(16'hFFFF);
      @(negedge bus.clk);
      wait_mbist_hold(1, "run cut by TMS");
      wait_cycles(300);
      tap.reset_by_tms();
      @(negedge bus.clk);
      wait_mbist_hold(0, "run cut by TMS");
      tap.instruction(IR_MBIST_STATUS);
      tap.mbist_poll(ack, busy);
      if (ack || busy)
        fail($sformatf("run cut by TMS: ACK %0d, BUSY %0d", ack, busy));

      // no late result
      if ($realtime < requested + 3200.0)
        #(requested + 3200.0 - $realtime);
      tap.mbist_poll(ack, busy);
      if (ack || busy)
        fail($sformatf("run cut by tap_trst_n, after its end: ACK %0d, BUSY %0d", ack, busy));
    endtask

    // ========================================================================
    // Dispatch
    // ========================================================================
    task run(input string name);
      case (name)
        "workload":      test_workload();
        "config":        test_config();
        "sequencer":     test_sequencer();
        "reset":         test_reset();
        "tap_reset":     test_tap_reset();
        "mbist":         test_mbist();
        "tap":           test_tap();
        "tiles":         test_tiles();
        "matcher_words": test_matcher_words();
        "arm_order":     test_arm_order();
        "ownership":     test_ownership();
        "drain":         test_drain();
        default:         fatal($sformatf("unknown test %s", name));
      endcase

      wait_cycles(4);
      if (bus.responses.size() != 0)
        fail($sformatf("%0d response words never claimed", bus.responses.size()));
    endtask

  endclass

endpackage
