// ERU reference model
package eru_ref_pkg;

  // Counter indices
  localparam int COUNT_EVENTS = 0;
  localparam int COUNT_MALFORMED = 1;
  localparam int COUNT_SPLIT = 2;
  localparam int COUNT_KINEMATIC = 3;
  localparam int COUNTERS = 4;

  // Outcome of one packet
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_KINEMATIC = 1;
  localparam int OUTCOME_LANE = 2;

  localparam logic [31:0] ID_VALUE = 32'h4552_5501;

  typedef struct {
    int count;
    int pixel[4];
    int amplitude[4];
    int drift[4];
  } split_t;

  typedef struct {
    int column;
    int row;
    int depth;
    int energy;
  } interaction_t;

  // One packet as the model sees it
  typedef logic [63:0] beats_t[$];

  typedef struct {
    int outcome;
    logic [63:0] beat[3];
    int beats;
    bit response;
    bit records_out;
    bit two_interactions;
    longint data_min;
    longint data_max;
    bit table_read;
    int table_target;
    int table_address;
    logic [31:0] alternative[4];
    int alternatives;
    bit uncertain;
    int delta[COUNTERS];
    bit table_write;
    int write_target;
    int write_address;
    logic [31:0] write_old;
    bit write_old_known;
    bit weight_write;
    logic [31:0] write_new;
  } result_t;

  // Model state in stream order, with the function in its methods
  class eru_model;

    logic [31:0] depth_table[256];
    logic [31:0] gain_table[4096];
    bit depth_known[256];
    bit gain_known[4096];
    logic [31:0] depth_candidate[256][4];
    logic [31:0] gain_candidate[4096][4];
    int depth_candidates[256];
    int gain_candidates[4096];
    int weight_second = 'h40;
    int weight_third = 'h40;
    longint count_min[COUNTERS];
    longint count_max[COUNTERS];
    int uncertain_reads = 0;

    // Product Rs * recip ahead of the shift that gives N, for the last vertex and the chosen ordering
    longint last_product;
    bit last_forced;
    longint chosen_product[2];
    longint chosen_residual[2];
    bit chosen_forced[2];

    // Clear the counters and weights
    function void core_reset();
      weight_second = 'h40;
      weight_third = 'h40;
      for (int i = 0; i < COUNTERS; i++) begin
        count_min[i] = 0;
        count_max[i] = 0;
      end
    endfunction

    // Forget every table word
    function void power_up();
      for (int i = 0; i < 256; i++) begin
        depth_known[i] = 0;
        depth_candidates[i] = 0;
      end
      for (int i = 0; i < 4096; i++) begin
        gain_known[i] = 0;
        gain_candidates[i] = 0;
      end
      core_reset();
    endfunction

    function bit adjacent(int p, int q);
      int dc, dr;
      dc = (p % 22) - (q % 22);
      dr = (p / 22) - (q / 22);
      return dc >= -1 && dc <= 1 && dr >= -1 && dr <= 1;
    endfunction

    // Group hits into interactions, numbered by lowest hit index
    function int split_hits(logic [31:0] hit[8], int hits, output split_t result);
      int label[8];
      int number[8];
      int best[8];
      int sum[8];
      int count;
      bit changed;
      for (int i = 0; i < 8; i++) begin
        label[i] = i;
        number[i] = -1;
      end

      // Propagate the lowest index through each component
      do begin
        changed = 0;
        for (int i = 0; i < hits; i++)
          for (int j = 0; j < hits; j++)
            if (adjacent(hit[i][31:24], hit[j][31:24]) && label[j] < label[i]) begin
              label[i] = label[j];
              changed = 1;
            end
      end while (changed);

      count = 0;
      for (int i = 0; i < hits; i++) begin
        if (number[label[i]] < 0) begin
          number[label[i]] = count;
          best[count] = i;
          sum[count] = 0;
          count++;
        end
        sum[number[label[i]]] += hit[i][23:12];
        if (hit[i][23:12] > hit[best[number[label[i]]]][23:12]) best[number[label[i]]] = i;
      end

      result.count = count;
      for (int n = 0; n < 4; n++) begin
        result.pixel[n] = 0;
        result.amplitude[n] = 0;
        result.drift[n] = 0;
        if (n < count) begin
          result.pixel[n] = hit[best[n]][31:24];
          result.amplitude[n] = sum[n];
          result.drift[n] = hit[best[n]][11:0];
        end
      end
      return count;
    endfunction

    function int depth_of(logic [31:0] word, int drift);
      longint diff, depth;
      diff = drift - int'(word[11:0]);
      if (diff < 0) diff = 0;
      depth = (diff * longint'(word[27:12])) >>> 16;
      if (depth > 127) depth = 127;
      return int'(depth);
    endfunction

    function int energy_of(logic [31:0] word, int amplitude);
      longint energy;
      energy = ((longint'(amplitude) * longint'(word[15:0])) >>> 14) + longint'($signed(word[31:16]));
      if (energy < 0) energy = 0;
      if (energy > 8191) energy = 8191;
      return int'(energy);
    endfunction

    function logic [31:0] interaction_word(interaction_t x);
      return {3'b000, 13'(x.energy), 7'(x.depth), 4'(x.row), 5'(x.column)};
    endfunction

    function longint isqrt(longint value);
      longint root, bit_value;
      root = 0;
      bit_value = longint'(1) << 40;
      while (bit_value > value) bit_value >>= 2;
      while (bit_value != 0) begin
        if (value >= root + bit_value) begin
          value -= root + bit_value;
          root = (root >> 1) + bit_value;
        end else begin
          root >>= 1;
        end
        bit_value >>= 2;
      end
      return root;
    endfunction

    function longint reciprocal(int j);
      return ((longint'(1) << 22) + 64 + j) / (129 + 2 * j);
    endfunction

    // Normalised residual N of one vertex
    function longint vertex_residual(longint g, longint l_in, longint l_out, longint e, longint e_b);
      longint q, c, r, p, rs, hi, lo, n, j;
      int k, s;
      q = e * (e - e_b);
      c = q - 511 * e_b;
      r = g * q - c * l_in * l_out;
      p = l_in * l_out * q;
      last_forced = p == 0;
      last_product = 0;
      if (p == 0) return 32767;

      k = 0;
      while ((p >> (k + 1)) != 0) k++;

      s = 20 - k;
      if (s >= 0) begin
        hi = ((longint'(1) << 23) - 1) >>> s;
        lo = -(longint'(1) << (23 - s));
        if (r > hi) rs = (longint'(1) << 23) - 1;
        else if (r < lo) rs = -(longint'(1) << 23);
        else rs = r <<< s;
      end else begin
        rs = r >>> (-s);
        if (rs > (longint'(1) << 23) - 1) rs = (longint'(1) << 23) - 1;
        if (rs < -(longint'(1) << 23)) rs = -(longint'(1) << 23);
      end

      if (k >= 6) j = (p >> (k - 6)) & 63;
      else j = (p << (6 - k)) & 63;

      last_product = rs * reciprocal(int'(j));
      n = last_product >>> 23;
      if (n > 32767) n = 32767;
      if (n < -32767) n = -32767;
      return n;
    endfunction

    // Score every ordering and keep the first least one
    function void vertex_check(interaction_t x[4], int count, int w_second, int w_third,
                                         output int chosen, output longint best_score);
      longint px[4], py[4], pz[4], e[4];
      longint length[4][4];
      int order[4];
      int index;
      longint score;
      longint product[2], residual[2];
      bit forced[2];
      for (int i = 0; i < count; i++) begin
        px[i] = x[i].column * 16;
        py[i] = x[i].row * 16;
        pz[i] = x[i].depth;
        e[i] = x[i].energy;
      end
      for (int i = 0; i < count; i++)
        for (int j = 0; j < count; j++)
          length[i][j] = isqrt(16 * ((px[j] - px[i]) ** 2 + (py[j] - py[i]) ** 2 + (pz[j] - pz[i]) ** 2));

      index = 0;
      chosen = 0;
      best_score = -1;
      for (int a = 0; a < count; a++)
        for (int b = 0; b < count; b++) begin
          if (b == a) continue;
          for (int c = 0; c < count; c++) begin
            if (c == a || c == b) continue;
            for (int d = 0; d < (count == 4 ? count : 1); d++) begin
              if (count == 4 && (d == a || d == b || d == c)) continue;
              order[0] = a;
              order[1] = b;
              order[2] = c;
              order[3] = d;
              score = 0;
              for (int v = 1; v <= count - 2; v++) begin
                int va, vb, vc;
                longint g, sum, n;
                va = order[v - 1];
                vb = order[v];
                vc = order[v + 1];
                g = 16 * ((px[vb] - px[va]) * (px[vc] - px[vb]) + (py[vb] - py[va]) * (py[vc] - py[vb]) +
                          (pz[vb] - pz[va]) * (pz[vc] - pz[vb]));
                sum = 0;
                for (int t = v; t < count; t++) sum += e[order[t]];
                n = vertex_residual(g, length[va][vb], length[vb][vc], sum, e[vb]);
                score += (n * n * (v == 1 ? w_second : w_third)) >>> 8;
                product[v - 1] = last_product;
                residual[v - 1] = n;
                forced[v - 1] = last_forced;
              end
              if (best_score < 0 || score < best_score) begin
                best_score = score;
                chosen = index;
                chosen_product = product;
                chosen_residual = residual;
                chosen_forced = forced;
              end
              index++;
            end
          end
        end
    endfunction

    // Score a lane-path event against the tables as they stand, leaving the counters alone
    function int score_event(logic [31:0] hit[$], output int chosen);
      logic [31:0] word[8];
      split_t split;
      interaction_t x[4];
      longint score;
      chosen = -1;
      for (int i = 0; i < 8; i++) word[i] = i < hit.size() ? hit[i] : 32'h0;
      if (hit.size() == 0 || hit.size() > 8) return 0;
      if (split_hits(word, hit.size(), split) < 3 || split.count > 4) return 0;
      for (int n = 0; n < split.count; n++) begin
        x[n].column = split.pixel[n] % 22;
        x[n].row = split.pixel[n] / 22;
        x[n].depth = depth_of(depth_table[split.pixel[n]], split.drift[n]);
        x[n].energy = energy_of(gain_table[split.pixel[n] * 16 + (x[n].depth >> 3)], split.amplitude[n]);
      end
      vertex_check(x, split.count, weight_second, weight_third, chosen, score);
      return split.count;
    endfunction

    // First interaction of a two-interaction event, or -1 when both fail
    function int kinematic_first(int e0, int e1);
      longint total;
      bit pass0, pass1;
      total = e0 + e1;
      pass0 = longint'(e0) * (511 + 2 * total) <= 2 * total * total;
      pass1 = longint'(e1) * (511 + 2 * total) <= 2 * total * total;
      if (pass0 && pass1) return e1 < e0 ? 1 : 0;
      if (pass0) return 0;
      if (pass1) return 1;
      return -1;
    endfunction

    // Ordering number to its first two interactions
    function void ordering_head(int count, int index, output int first, output int second);
      int seen;
      seen = 0;
      first = 0;
      second = 0;
      for (int a = 0; a < count; a++)
        for (int b = 0; b < count; b++) begin
          if (b == a) continue;
          for (int c = 0; c < count; c++) begin
            if (c == a || c == b) continue;
            for (int d = 0; d < (count == 4 ? count : 1); d++) begin
              if (count == 4 && (d == a || d == b || d == c)) continue;
              if (seen == index) begin
                first = a;
                second = b;
              end
              seen++;
            end
          end
        end
    endfunction

    function logic [63:0] response_beat(int target, int address, logic [31:0] data);
      return {4'h2, 12'h000, 4'(target), 12'(address), data};
    endfunction

    function void add_count(ref result_t result, input int counter);
      count_min[counter]++;
      count_max[counter]++;
      result.delta[counter]++;
    endfunction

    // Readback data in stream order
    function void readback(ref result_t result, input int target, input int address);
      result.response = 1;
      result.beats = 1;
      result.outcome = OUTCOME_LANE;
      result.data_min = 0;
      result.data_max = 0;
      if (target == 0) begin
        case (address)
          'h000: begin
            result.data_min = ID_VALUE;
            result.data_max = ID_VALUE;
          end
          'h001: begin
            result.data_min = weight_second;
            result.data_max = weight_second;
          end
          'h002: begin
            result.data_min = weight_third;
            result.data_max = weight_third;
          end
          'h010: begin
            result.data_min = count_min[COUNT_EVENTS];
            result.data_max = count_max[COUNT_EVENTS];
          end
          'h011: begin
            result.data_min = count_min[COUNT_MALFORMED];
            result.data_max = count_max[COUNT_MALFORMED];
          end
          'h012: begin
            result.data_min = count_min[COUNT_SPLIT];
            result.data_max = count_max[COUNT_SPLIT];
          end
          'h013: begin
            result.data_min = count_min[COUNT_KINEMATIC];
            result.data_max = -1;
          end
          'h014: result.records_out = 1;
          default: ;
        endcase
      end else begin
        result.table_read = 1;
        result.table_target = target;
        result.table_address = address;
        result.alternatives = 0;
        if (target == 1) begin
          result.alternatives = depth_candidates[address];
          for (int i = 0; i < 4; i++) result.alternative[i] = depth_candidate[address][i];
          if (depth_candidates[address] == 0) begin
            result.alternatives = 1;
            result.alternative[0] = depth_table[address];
          end
          result.uncertain = !depth_known[address];
        end else begin
          result.alternatives = gain_candidates[address];
          for (int i = 0; i < 4; i++) result.alternative[i] = gain_candidate[address][i];
          if (gain_candidates[address] == 0) begin
            result.alternatives = 1;
            result.alternative[0] = gain_table[address];
          end
          result.uncertain = !gain_known[address];
        end
      end
      result.beat[0] = response_beat(target, address, result.table_read ? result.alternative[0] : 32'(result.data_min));
    endfunction

    // Take one whole packet in stream order
    function result_t take_packet(logic [63:0] beat[$]);
      result_t result;
      logic [3:0] kind;
      int hits;
      logic [31:0] hit[8];
      split_t split;
      interaction_t x[4];
      int target, address;

      result.outcome = OUTCOME_NONE;
      result.beats = 0;
      result.response = 0;
      result.records_out = 0;
      result.two_interactions = 0;
      result.table_read = 0;
      result.table_write = 0;
      result.uncertain = 0;
      result.alternatives = 0;
      result.weight_write = 0;
      result.write_old_known = 0;
      for (int i = 0; i < COUNTERS; i++) result.delta[i] = 0;
      for (int i = 0; i < 3; i++) result.beat[i] = 0;

      kind = beat[0][63:60];
      target = beat[0][47:44];
      address = beat[0][43:32];

      // Configuration packets
      if (kind == 2 || kind == 3) begin
        if (target > 2 || (target == 1 && address > 255)) begin
          add_count(result, COUNT_MALFORMED);
          return result;
        end
        if (kind == 3) begin
          readback(result, target, address);
          return result;
        end
        if (target == 0) begin
          result.weight_write = address == 1 || address == 2;
          if (address == 1) weight_second = beat[1][7:0];
          if (address == 2) weight_third = beat[1][7:0];
          return result;
        end
        result.table_write = 1;
        result.write_target = target;
        result.write_address = address;
        result.write_new = beat[1][31:0];
        if (target == 1) begin
          result.write_old = depth_table[address];
          result.write_old_known = depth_known[address] && depth_candidates[address] == 0;
          depth_table[address] = beat[1][31:0];
          depth_known[address] = 1;
          depth_candidates[address] = 0;
        end else begin
          result.write_old = gain_table[address];
          result.write_old_known = gain_known[address] && gain_candidates[address] == 0;
          gain_table[address] = beat[1][31:0];
          gain_known[address] = 1;
          gain_candidates[address] = 0;
        end
        return result;
      end

      if (kind != 1) begin
        add_count(result, COUNT_MALFORMED);
        return result;
      end

      // Event packets
      hits = beat[0][35:32];
      if (hits == 0 || hits > 8) begin
        add_count(result, COUNT_MALFORMED);
        return result;
      end
      for (int i = 0; i < 8; i++) begin
        hit[i] = 0;
        if (i < hits) hit[i] = beat[1 + i / 2][(i % 2) * 32+:32];
      end
      for (int i = 0; i < hits; i++)
        if (hit[i][31:24] > 241) begin
          add_count(result, COUNT_MALFORMED);
          return result;
        end
      add_count(result, COUNT_EVENTS);

      if (split_hits(hit, hits, split) < 2 || split.count > 4) begin
        add_count(result, COUNT_SPLIT);
        return result;
      end

      // Correct depth and energy
      for (int n = 0; n < split.count; n++) begin
        int gain_address;
        if (!depth_known[split.pixel[n]] || depth_candidates[split.pixel[n]] != 0) result.uncertain = 1;
        x[n].column = split.pixel[n] % 22;
        x[n].row = split.pixel[n] / 22;
        x[n].depth = depth_of(depth_table[split.pixel[n]], split.drift[n]);
        gain_address = split.pixel[n] * 16 + (x[n].depth >> 3);
        if (!gain_known[gain_address] || gain_candidates[gain_address] != 0) result.uncertain = 1;
        x[n].energy = energy_of(gain_table[gain_address], split.amplitude[n]);
      end
      if (result.uncertain) uncertain_reads++;

      begin
        int first, second, index, total;
        longint score;
        bit lane;
        total = 0;
        for (int n = 0; n < split.count; n++) total += x[n].energy;
        lane = split.count > 2;
        score = 0;
        if (lane) begin
          vertex_check(x, split.count, weight_second, weight_third, index, score);
          ordering_head(split.count, index, first, second);
          result.outcome = OUTCOME_LANE;
        end else begin
          first = kinematic_first(x[0].energy, x[1].energy);
          if (first < 0) begin
            count_min[COUNT_KINEMATIC]++;
            count_max[COUNT_KINEMATIC]++;
            result.delta[COUNT_KINEMATIC]++;
            return result;
          end
          second = 1 - first;
          index = first;
          result.outcome = OUTCOME_KINEMATIC;
          result.two_interactions = 1;
        end
        result.beats = 3;
        result.beat[0] = {4'h1, 19'h0, 5'(index), lane, 3'(split.count), beat[0][31:0]};
        result.beat[1] = {interaction_word(x[second]), interaction_word(x[first])};
        result.beat[2] = {1'b0, 31'(score), 16'h0, 16'(total)};
      end
      return result;
    endfunction

    // Candidate values of a table word whose write a reset may have cut
    function void cut_write(result_t result);
      int a;
      if (!result.table_write) return;
      a = result.write_address;
      if (result.write_target == 1) begin
        if (!result.write_old_known) depth_known[a] = 0;
        if (depth_candidates[a] == 0) begin
          depth_candidate[a][0] = result.write_old;
          depth_candidates[a] = 1;
        end
        if (depth_candidates[a] < 4) begin
          depth_candidate[a][depth_candidates[a]] = result.write_new;
          depth_candidates[a]++;
        end
      end else begin
        if (!result.write_old_known) gain_known[a] = 0;
        if (gain_candidates[a] == 0) begin
          gain_candidate[a][0] = result.write_old;
          gain_candidates[a] = 1;
        end
        if (gain_candidates[a] < 4) begin
          gain_candidate[a][gain_candidates[a]] = result.write_new;
          gain_candidates[a]++;
        end
      end
    endfunction

    // Settle a table word from a readback
    function void resolve(int target, int address, logic [31:0] value);
      if (target == 1) begin
        depth_candidates[address] = 0;
        depth_table[address] = value;
        depth_known[address] = 1;
      end else begin
        gain_candidates[address] = 0;
        gain_table[address] = value;
        gain_known[address] = 1;
      end
    endfunction

  endclass

endpackage
