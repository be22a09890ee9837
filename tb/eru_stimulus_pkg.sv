// ERU packet builders
package eru_stimulus_pkg;

  typedef logic [63:0] beat_queue_t[$];
  typedef logic [31:0] hit_queue_t[$];
  typedef beat_queue_t packet_queue_t[$];

  class eru_stimulus;

    // Own generator, so that every simulator draws the same stream
    int unsigned state = 32'h1234_5678;
    int unsigned timestamp = 0;
    int pool_row = 2;
    int pool_column = 3;
    int pool_rows = 6;
    int pool_columns = 10;

    function void seed(int value);
      state = 32'h9e37_79b9 ^ (value * 32'h0100_0193);
      if (state == 0) state = 1;
      repeat (4) void'(random32());
    endfunction

    function int unsigned random32();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function int packet_length(logic [63:0] header);
      case (header[63:60])
        4'h1: return (header[35:32] == 0 || header[35:32] > 8) ? 1 : 1 + (int'(header[35:32]) + 1) / 2;
        4'h2: return 2;
        default: return 1;
      endcase
    endfunction

    function beat_queue_t write_packet(int target, int address, logic [31:0] data);
      beat_queue_t beat;
      beat.push_back({4'h2, 12'(random32()), 4'(target), 12'(address), random32()});
      beat.push_back({random32(), data});
      return beat;
    endfunction

    function beat_queue_t read_packet(int target, int address);
      beat_queue_t beat;
      beat.push_back({4'h3, 12'(random32()), 4'(target), 12'(address), random32()});
      return beat;
    endfunction

    function beat_queue_t event_packet(hit_queue_t hit);
      beat_queue_t beat;
      timestamp += 1 + random32() % 1000;
      beat.push_back({4'h1, 24'(random32()), 4'(hit.size()), timestamp});
      for (int i = 0; i < hit.size(); i += 2)
        beat.push_back({(i + 1 < hit.size()) ? hit[i+1] : 32'(random32()), hit[i]});
      return beat;
    endfunction

    function int pool_pixel(int row, int column);
      return (pool_row + row) * 22 + pool_column + column;
    endfunction

    function logic [31:0] hit_word(int pixel, int amplitude, int drift);
      return {8'(pixel), 12'(amplitude), 12'(drift)};
    endfunction

    // Table words for pool pixels
    function logic [31:0] depth_word();
      return {4'h0, 16'(random_range(1500, 2600)), 12'(random_range(0, 300))};
    endfunction

    function logic [31:0] gain_word();
      return {16'(random_range(-8, 8)), 16'(random_range(14700, 18000))};
    endfunction

    // Depth word and the 16 gain words of one pixel
    function packet_queue_t table_writes(int pixel);
      packet_queue_t packet;
      packet.push_back(write_packet(1, pixel, depth_word()));
      for (int b = 0; b < 16; b++) packet.push_back(write_packet(2, pixel * 16 + b, gain_word()));
      return packet;
    endfunction

    // Energy of one gamma ray in keV
    function int line_energy();
      case (random32() % 6)
        0: return 140;
        1: return 511;
        2: return 1173;
        3: return 1332;
        default: return 662;
      endcase
    endfunction

    // Hits of an event, clusters four pixels apart in the pool
    function hit_queue_t make_event(int interactions, int hits);
      hit_queue_t hit;
      int center_row[8], center_column[8], part[8], cluster_hits[8];
      int count, tries, total, left;
      count = 0;
      tries = 0;
      while (count < interactions && tries < 1000) begin
        int r, c;
        bit clear;
        r = random_range(0, pool_rows - 1);
        c = random_range(0, pool_columns - 1);
        clear = 1;
        for (int i = 0; i < count; i++)
          if (r - center_row[i] <= 3 && center_row[i] - r <= 3 && c - center_column[i] <= 3 &&
              center_column[i] - c <= 3)
            clear = 0;
        if (clear) begin
          center_row[count] = r;
          center_column[count] = c;
          count++;
        end
        tries++;
      end

      // Fall back on a fixed spread when the draw fails
      if (count < interactions)
        for (int i = 0; i < interactions; i++) begin
          center_row[i] = (i % 2) * 4;
          center_column[i] = (i / 2) * 4;
        end

      for (int i = 0; i < interactions; i++) cluster_hits[i] = 1;
      for (int i = interactions; i < hits; i++) cluster_hits[i % interactions]++;

      // Split the line energy over the interactions
      total = line_energy();
      if (total < interactions * 40) total = 662;
      left = total;
      for (int i = 0; i < interactions - 1; i++) begin
        part[i] = random_range(left / (interactions - i) / 3 + 5, left * 2 / (interactions - i) - 5);
        left -= part[i];
      end
      part[interactions - 1] = left;

      for (int i = 0; i < interactions; i++) begin
        left = part[i];
        for (int h = 0; h < cluster_hits[i]; h++) begin
          int r, c, amplitude;
          r = center_row[i];
          c = center_column[i];
          if (h > 0) begin
            r += random_range(-1, 1);
            c += random_range(-1, 1);
            if (r < 0) r = 0;
            if (r >= pool_rows) r = pool_rows - 1;
            if (c < 0) c = 0;
            if (c >= pool_columns) c = pool_columns - 1;
          end
          amplitude = (h == cluster_hits[i] - 1) ? left : random_range(1, left / 2 + 1);
          if (amplitude > 4095) amplitude = 4095;
          if (amplitude < 0) amplitude = 0;
          left -= amplitude;
          hit.push_back(hit_word(pool_pixel(r, c), amplitude, random_range(0, 4095)));
        end
      end

      // Shuffle the hit order
      for (int i = hit.size() - 1; i > 0; i--) begin
        int j;
        logic [31:0] swap;
        j = random_range(0, i);
        swap = hit[i];
        hit[i] = hit[j];
        hit[j] = swap;
      end
      return hit;
    endfunction

  endclass

endpackage
