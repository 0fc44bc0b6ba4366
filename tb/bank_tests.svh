  class bank_tests;

    task tick(int count = 1);
      repeat (count) @(edge_done);
    endtask

    task drain(int limit = 3000);
      int waited;
      waited = 0;
      while (!(ports_idle() && axi_idle())) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("drain timed out: queues %0d %0d, buffers %0d %0d, returns %0d %0d",
                         port_queue[0].size(), port_queue[1].size(), model.fifo[0].size(), model.fifo[1].size(),
                         model.expected[0].size(), model.expected[1].size()));
          port_queue[0].delete();
          port_queue[1].delete();
          break;
        end
      end
    endtask

    task axi_wait_done(int tag, int limit = 600);
      int waited;
      waited = 0;
      while (!axi_results[tag].done) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("axi operation %0d never finished", tag));
          return;
        end
      end
    endtask

    task axi_write(int address, logic [31:0] data, logic [3:0] strb = 4'hf);
      int tag;
      tag = axi_push(1'b1, address, data, strb);
      axi_wait_done(tag);
    endtask

    task axi_read(int address, output logic [31:0] data);
      int tag;
      tag = axi_push(1'b0, address, 32'h0, 4'h0);
      axi_wait_done(tag);
      data = axi_results[tag].data;
    endtask

    task axi_expect(int address, logic [31:0] expected);
      logic [31:0] data;
      axi_read(address, data);
      if (data != expected) begin
        fail($sformatf("register %02h reads %08h, expected %08h", address, data, expected));
      end
    endtask

    task core_reset(int low_cycles);
      rst_n <= 1'b0;
      tick(low_cycles);
      rst_n <= 1'b1;
    endtask

    localparam int ADDR_STATUS = 8'h40;
    localparam int ADDR_CE_COUNT = 8'h44;
    localparam int ADDR_UE_COUNT = 8'h48;
    localparam int ADDR_UE_ADDR = 8'h4c;
    localparam int ADDR_INJECT = 8'h50;

    bit background_on = 1'b0;
    bit background_fills = 1'b0;
    int background_first_set = 16;
    int background_exclude = -1;
    int aborted_writes = 0;

    function logic [31:0] repair_value(bit enable, int index);
      return {29'h0, index[1:0], enable};
    endfunction

    function logic [31:0] inject_value(bit enable, bit double, bit persistent, int a, int b);
      return {7'h0, b[8:0], 3'h0, a[8:0], 1'b0, persistent, double, enable};
    endfunction

    function string line_text(line_data_t line);
      return $sformatf("%h..%h..%h..%h", line[0][15:0], line[1][15:0], line[2][15:0], line[3][15:0]);
    endfunction

    task expect_line(int port, int tag, line_data_t expected, string what);
      completed_t record;
      record = find_completed(port, tag_id[tag], accepted_cycle.exists(tag) ? accepted_cycle[tag] : 0);
      if (record.first_cycle < 0) begin
        fail($sformatf("%s: request %0d returned nothing", what, tag));
      end else if (record.data != expected) begin
        fail($sformatf("%s: returned %s, expected %s", what, line_text(record.data), line_text(expected)));
      end
    endtask

    function int first_beat(int port, int tag);
      completed_t record;
      record = find_completed(port, tag_id[tag], accepted_cycle.exists(tag) ? accepted_cycle[tag] : 0);
      return record.first_cycle;
    endfunction

    function int random_valid_set(int way, int first, int count);
      int set;
      for (int tries = 0; tries < 64; tries++) begin
        set = first + int'($urandom % count);
        if (golden_valid[way][set]) begin
          return set;
        end
      end
      return -1;
    endfunction

    task fill_sets(int first_set, int sets, int first_way = 0, int ways = WAYS);
      for (int set = first_set; set < first_set + sets; set++) begin
        for (int way = first_way; way < first_way + ways; way++) begin
          void'(fill_random(set, way));
        end
      end
      drain();
    endtask

    function int random_way();
      int way;
      way = int'($urandom % WAYS);
      while (way == background_exclude) begin
        way = int'($urandom % WAYS);
      end
      return way;
    endfunction

    // random reads and evictions of known lines, and fills of spare sets
    task background(int first_set, int sets);
      fork
        begin
          while (background_on) begin
            if (port_queue[0].size() < 2) begin
              int way;
              int set;
              way = random_way();
              set = random_valid_set(way, first_set, sets);
              if (set >= 0) begin
                void'(read0(set, way, int'($urandom % CHUNKS)));
              end
            end
            if (port_queue[1].size() < 2) begin
              int way;
              int set;
              way = random_way();
              if (background_fills && $urandom % 4 == 0) begin
                set = background_first_set + int'($urandom % 8);
                void'(fill_random(set, way));
                golden_valid[way][set] = 1'b0;
              end else begin
                set = random_valid_set(way, first_set, sets);
                if (set >= 0) begin
                  void'(evict1(set, way, int'($urandom % CHUNKS)));
                end
              end
            end
            tick();
          end
        end
      join_none
    endtask

    task stop_background();
      background_on = 1'b0;
      tick(2);
    endtask

    task check_golden(int first_set, int sets, int first_way = 0, int ways = WAYS);
      int tags [$];
      int where [$];
      for (int way = first_way; way < first_way + ways; way++) begin
        for (int set = first_set; set < first_set + sets; set++) begin
          if (golden_valid[way][set]) begin
            int port;
            port = (way + set) % 2;
            tags.push_back(port == 0 ? read0(set, way, int'($urandom % CHUNKS))
                                     : evict1(set, way, int'($urandom % CHUNKS)));
            where.push_back(way * 256 + set * 2 + port);
          end
        end
      end
      drain();
      foreach (tags[i]) begin
        int way;
        int set;
        way = where[i] / 256;
        set = (where[i] % 256) / 2;
        expect_line(where[i] % 2, tags[i], golden[way][set], $sformatf("line way %0d set %0d", way, set));
      end
    endtask

    task set_repair(int way, bit enable, int index);
      axi_write(way * 4, repair_value(enable, index));
      for (int set = 0; set < SETS; set++) begin
        golden_valid[way][set] = 1'b0;
      end
    endtask

    // latency per sub-bank, port, way and critical chunk
    // one request is in flight at a time
    task test_latency();
      int latency_min [SUBBANKS][2];
      int latency_max [SUBBANKS][2];
      int overall_min;
      int overall_max;
      overall_min = 1000;
      overall_max = 0;
      fill_sets(0, 4);
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        for (int port = 0; port < 2; port++) begin
          latency_min[subbank][port] = 1000;
          latency_max[subbank][port] = 0;
        end
      end

      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        for (int port = 0; port < 2; port++) begin
          for (int chunk = 0; chunk < CHUNKS; chunk++) begin
            for (int half = 0; half < 2; half++) begin
              int way;
              int tag;
              int latency;
              way = subbank * 2 + half;
              tag = port == 0 ? read0(chunk, way, chunk) : evict1(3 - chunk, way, chunk);
              drain();
              latency = first_beat(port, tag) - accepted_cycle[tag];
              latency_min[subbank][port] = latency < latency_min[subbank][port] ? latency : latency_min[subbank][port];
              latency_max[subbank][port] = latency > latency_max[subbank][port] ? latency : latency_max[subbank][port];
            end
          end
        end
      end

      // both ports at once on different sub-banks
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        int tags [2];
        int start;
        start = cycle + 3;
        tags[0] = read0(subbank % 4, subbank * 2, subbank % 4, start);
        tags[1] = evict1(subbank % 4, ((subbank + 3) % SUBBANKS) * 2 + 1, (subbank + 1) % 4, start);
        drain();
        for (int port = 0; port < 2; port++) begin
          int latency;
          int target;
          target = port == 0 ? subbank : (subbank + 3) % SUBBANKS;
          latency = first_beat(port, tags[port]) - accepted_cycle[tags[port]];
          latency_min[target][port] = latency < latency_min[target][port] ? latency : latency_min[target][port];
          latency_max[target][port] = latency > latency_max[target][port] ? latency : latency_max[target][port];
        end
      end

      $display("first-beat latency in cycles, from the accepting edge to the edge that samples the first beat");
      $display("sub-bank  ways     port 0 (min max)  port 1 (min max)");
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        $display("%8d  %2d %2d    %6d %4d       %6d %4d", subbank, subbank * 2, subbank * 2 + 1,
                 latency_min[subbank][0], latency_max[subbank][0], latency_min[subbank][1], latency_max[subbank][1]);
        for (int port = 0; port < 2; port++) begin
          overall_min = latency_min[subbank][port] < overall_min ? latency_min[subbank][port] : overall_min;
          overall_max = latency_max[subbank][port] > overall_max ? latency_max[subbank][port] : overall_max;
        end
      end
      $display("FIGURE first_beat_max %0d", overall_max);
      $display("FIGURE first_beat_min %0d", overall_min);
      if (overall_max != 8 || overall_min != 8) begin
        fail($sformatf("first-beat latency %0d to %0d, expected 8 everywhere", overall_min, overall_max));
      end
    endtask

    // sustained reads from one sub-bank and evictions from another
    task test_workload();
      int requests;
      int window;
      real rate [2];
      for (int set = 0; set < 32; set++) begin
        void'(fill_random(set, 0));
        void'(fill_random(set, 1));
        void'(fill_random(set, 10));
        void'(fill_random(set, 11));
      end
      drain();

      requests = 640;
      window = 2000;
      for (int i = 0; i < requests; i++) begin
        void'(read0(int'($urandom % 32), int'($urandom % 2), int'($urandom % CHUNKS)));
        void'(evict1(int'($urandom % 32), 10 + int'($urandom % 2), int'($urandom % CHUNKS)));
      end
      tick(40);
      window_start = cycle;
      window_end = cycle + window;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      tick(window);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      drain(4000);
      for (int port = 0; port < 2; port++) begin
        rate[port] = real'(window_beats[port]) / real'(window);
      end
      $display("FIGURE ret0_beats_per_cycle %0.3f", rate[0]);
      $display("FIGURE ret1_beats_per_cycle %0.3f", rate[1]);
      if (rate[0] < 1.0 || rate[1] < 1.0) begin
        fail($sformatf("sustained rate %0.3f and %0.3f beats per cycle, expected 1.0", rate[0], rate[1]));
      end
      check_golden(0, 4, 0, 2);
    endtask

    // fills, evictions, contention and the meetings on one line or sub-bank
    task test_order();
      line_data_t old_line;
      line_data_t new_line;
      line_data_t other_line;
      int start;
      int tags [$];
      int winners [$];

      fill_sets(0, 8);

      // contention on sub-bank 0 from both ports, fills mixed in
      for (int i = 0; i < 48; i++) begin
        void'(read0(int'($urandom % 8), int'($urandom % 2), int'($urandom % CHUNKS)));
        if (i % 6 == 5) begin
          void'(fill_random(8 + i / 6, int'($urandom % 2)));
        end else begin
          void'(evict1(int'($urandom % 8), int'($urandom % 2), int'($urandom % CHUNKS)));
        end
      end
      drain();
      check_golden(0, 16, 0, 2);

      // both ports to one sub-bank on different edges
      for (int order = 0; order < 2; order++) begin
        int first;
        int second;
        start = cycle + 3;
        first = order == 0 ? read0(1, 2, 0, start) : evict1(1, 3, 0, start);
        second = order == 0 ? evict1(2, 3, 1, start + 1) : read0(2, 2, 1, start + 1);
        drain();
        if (first_beat(order, first) >= first_beat(1 - order, second)) begin
          fail("the request accepted first was not served first");
        end
        expect_line(order, first, golden[order == 0 ? 2 : 3][1], "first of two");
        expect_line(1 - order, second, golden[order == 0 ? 3 : 2][2], "second of two");
      end

      // round robin on one edge
      for (int pair = 0; pair < 6; pair++) begin
        int read_tag;
        int evict_tag;
        start = cycle + 3;
        read_tag = read0(pair % 8, 4, pair % 4, start);
        evict_tag = evict1((pair + 1) % 8, 5, (pair + 2) % 4, start);
        drain();
        if (accepted_cycle[read_tag] != accepted_cycle[evict_tag]) begin
          fail("same-edge pair not accepted on one edge");
        end
        winners.push_back(first_beat(0, read_tag) < first_beat(1, evict_tag) ? 0 : 1);
        if (pair > 0 && winners[pair] == winners[pair - 1]) begin
          fail($sformatf("round robin did not alternate: port %0d first twice", winners[pair]));
        end
      end

      // read and fill of one line
      old_line = golden[6][1];
      new_line = random_line();
      start = cycle + 3;
      tags.delete();
      tags.push_back(read0(1, 6, 2, start));
      void'(fill_line(1, 6, new_line, start + 1));
      tags.push_back(read0(1, 6, 1, start + 2));
      drain();
      expect_line(0, tags[0], old_line, "read before the fill");
      expect_line(0, tags[1], new_line, "read after the fill");

      for (int pair = 0; pair < 4; pair++) begin
        completed_t record;
        int read_tag;
        old_line = golden[7][pair];
        new_line = random_line();
        start = cycle + 3;
        read_tag = read0(pair, 7, pair, start);
        void'(fill_line(pair, 7, new_line, start));
        drain();
        record = find_completed(0, tag_id[read_tag], accepted_cycle[read_tag]);
        if (record.data != old_line && record.data != new_line) begin
          fail("same-edge read and fill returned neither the whole old nor the whole new line");
        end
      end

      // eviction then fill of one line on port 1
      old_line = golden[10][3];
      new_line = random_line();
      tags.delete();
      tags.push_back(evict1(3, 10, 0));
      void'(fill_line(3, 10, new_line));
      tags.push_back(evict1(3, 10, 3));
      drain();
      expect_line(1, tags[0], old_line, "eviction before the fill");
      expect_line(1, tags[1], new_line, "eviction after the fill");

      // fill transfers out of sequence
      old_line = golden[8][4];
      void'(transfer1(4, 8, 2, random_chunk()));
      void'(transfer1(4, 8, 3, random_chunk()));
      void'(transfer1(4, 8, 1, random_chunk()));
      drain();
      tags.delete();
      tags.push_back(read0(4, 8, 0));
      drain();
      expect_line(0, tags[0], old_line, "line after stray fill transfers");
      new_line = random_line();
      void'(transfer1(4, 8, 0, new_line[0]));
      void'(transfer1(4, 8, 1, new_line[1]));
      void'(transfer1(4, 8, 3, random_chunk()));
      void'(transfer1(4, 8, 1, random_chunk()));
      void'(transfer1(4, 8, 2, new_line[2]));
      void'(transfer1(4, 8, 2, random_chunk()));
      void'(transfer1(4, 8, 3, new_line[3]));
      golden[8][4] = new_line;
      drain();
      tags.delete();
      tags.push_back(read0(4, 8, 1));
      tags.push_back(evict1(4, 8, 2));
      drain();
      expect_line(0, tags[0], new_line, "fill with stray transfers inside");
      expect_line(1, tags[1], new_line, "fill with stray transfers inside");

      // an older read keeps the old line
      old_line = golden[0][5];
      new_line = random_line();
      other_line = golden[2][5];
      start = cycle + 3;
      tags.delete();
      tags.push_back(read0(5, 2, 0, start));
      tags.push_back(read0(5, 0, 1, start + 1));
      tags.push_back(fill_line(5, 0, new_line, start + 2));
      drain();
      if (accepted_cycle[tags[0]] != start || accepted_cycle[tags[1]] != start + 1
          || accepted_cycle[tags[2]] != start + 2) begin
        fail($sformatf("case 1 accepted at %0d %0d %0d, planned %0d %0d %0d", accepted_cycle[tags[0]],
                       accepted_cycle[tags[1]], accepted_cycle[tags[2]], start, start + 1, start + 2));
      end
      expect_line(0, tags[0], other_line, "case 1 read A");
      expect_line(0, tags[1], old_line, "case 1 read B");
      tags.delete();
      tags.push_back(read0(5, 0, 2));
      drain();
      expect_line(0, tags[0], new_line, "case 1 read after the fill");

      // fill cut by a new line
      // the sub-bank must stay usable after the cut
      for (int variant = 0; variant < 4; variant++) begin
        int cut_set;
        cut_set = 20 + variant;
        tags.delete();
        void'(transfer1(cut_set, 1, 0, random_chunk()));
        void'(transfer1(cut_set, 1, 1, random_chunk()));
        golden_valid[1][cut_set] = 1'b0;
        tags.push_back(read0(6, 0, 3));
        case (variant)
          0: tags.push_back(evict1(7, 0, 1));
          1: tags.push_back(fill_line(9, 0, random_line()));
          2: tags.push_back(fill_line(cut_set, 1, random_line()));
          default: tags.push_back(evict1(2, 4, 2));
        endcase
        tags.push_back(read0(7, 1, 0));
        tags.push_back(evict1(6, 1, 2));
        tags.push_back(read0(0, 0, 1));
        drain();
        expect_line(0, tags[0], golden[0][6], "read queued during the cut fill");
        if (variant == 0) begin
          expect_line(1, tags[1], golden[0][7], "eviction that cut the fill");
        end
        if (variant == 3) begin
          expect_line(1, tags[1], golden[4][2], "eviction that cut the fill");
        end
        expect_line(0, tags[2], golden[1][7], "read after the cut fill");
        expect_line(1, tags[3], golden[1][6], "eviction after the cut fill");
        expect_line(0, tags[4], golden[0][0], "read after the cut fill");
        check_golden(0, 10, 0, 2);
      end

      // fills with gaps and reads waiting on them
      for (int i = 0; i < 6; i++) begin
        new_line = random_line();
        start = cycle + 3;
        void'(fill_line(12 + i, 2 * i, new_line, start, 1 + i % 3));
        tags.delete();
        tags.push_back(read0(12 + i, 2 * i, i % 4, start + 2));
        tags.push_back(read0(1, 2 * i + 1, 0, start + 3));
        drain();
        expect_line(0, tags[0], new_line, "read during a fill with gaps");
      end

      // ways 12 to 15 return nothing and change nothing
      fill_sets(11, 1);
      void'(read0(11, 12, 0));
      void'(evict1(11, 13, 1));
      void'(fill_line(11, 14, random_line()));
      void'(read0(11, 15, 2));
      void'(fill_line(11, 15, random_line()));
      void'(evict1(11, 12, 3));
      drain();
      check_golden(11, 1);
      check_golden(0, 8);
    endtask

    // repair pointers at boot and changed under the software rule
    task test_repair();
      int configs [5][2];
      logic [31:0] value;
      for (int way = 0; way < WAYS; way++) begin
        set_repair(way, way % 4 != 3, (way * 5) % 4);
      end
      for (int way = 0; way < WAYS; way++) begin
        axi_expect(way * 4, repair_value(way % 4 != 3, (way * 5) % 4));
      end
      fill_sets(0, 8);
      check_golden(0, 8);

      configs = '{'{1, 0}, '{1, 1}, '{1, 3}, '{0, 2}, '{1, 2}};
      for (int step = 0; step < 5; step++) begin
        int way;
        way = step == 4 ? 5 : 5 + step;
        background_exclude = way;
        background_on = 1'b1;
        background(0, 8);
        tick(8);
        wait_for_way_idle(way);
        set_repair(way, configs[step][0], configs[step][1]);
        for (int set = 0; set < 8; set++) begin
          void'(fill_random(set, way));
        end
        tick(20);
        stop_background();
        drain();
        background_exclude = -1;
        axi_expect(way * 4, repair_value(configs[step][0], configs[step][1]));
        check_golden(0, 8, way, 1);
      end

      // core reset alone keeps the pointers
      background_on = 1'b1;
      background(0, 8);
      tick(30);
      core_reset(8);
      tick(3);
      stop_background();
      port_queue[0].delete();
      port_queue[1].delete();
      drain();
      for (int way = 0; way < WAYS; way++) begin
        axi_read(way * 4, value);
        if (value[0] != registers.repair_enable(way)) begin
          fail($sformatf("repair pointer of way %0d changed over the core reset", way));
        end
      end
      check_golden(0, 8);

      // all pointer values on all ways
      // a disabled pointer keeps a nonzero index, which the sub-bank must ignore
      for (int round = 0; round < 5; round++) begin
        for (int way = 0; way < WAYS; way++) begin
          bit enable;
          int index;
          enable = (way + round) % 5 != 4;
          index = enable ? (way + round) % 5 : 1 + way % 3;
          wait_for_way_idle(way);
          set_repair(way, enable, index);
          axi_expect(way * 4, repair_value(enable, index));
        end
        fill_sets(8, 2);
        check_golden(8, 2);
      end
    endtask

    // wait until no request to a way is buffered or returning
    task wait_for_way_idle(int way);
      bit busy;
      busy = 1'b1;
      while (busy) begin
        busy = 1'b0;
        for (int port = 0; port < 2; port++) begin
          foreach (port_queue[port][i]) begin
            if (port_queue[port][i].way == way) begin
              busy = 1'b1;
            end
          end
          foreach (model.fifo[port][i]) begin
            if (model.fifo[port][i].way == way) begin
              busy = 1'b1;
            end
          end
          foreach (model.expected[port][i]) begin
            if (model.expected[port][i].way == way) begin
              busy = 1'b1;
            end
          end
        end
        if (model.issue_open && model.issue_fill.way == way) begin
          busy = 1'b1;
        end
        if (busy) begin
          tick();
        end
      end
    endtask

    task inject_fill(int set, int way, logic [31:0] inject, bit keeps_data = 1'b1);
      axi_write(ADDR_INJECT, inject);
      void'(fill_random(set, way));
      drain();
      axi_write(ADDR_INJECT, 32'h0);
      golden_valid[way][set] = keeps_data;
    endtask

    // single and double errors by injection, and the error log
    task test_ecc();
      int positions [$];
      int pairs [$];
      int tags [$];
      int set;
      int way;
      completed_t record;
      logic [31:0] value;

      positions = '{0, 1, 2, 31, 64, 100, 127, 128, 200, 254, 255, 256, 257, 258, 259, 260, 261, 262, 263, 264, 265};
      for (int i = 0; i < 6; i++) begin
        positions.push_back(int'($urandom % CODE_W));
      end
      set_repair(3, 1'b1, 1);
      set_repair(8, 1'b1, 0);

      // one-shot single errors hit chunk 0 only
      foreach (positions[i]) begin
        set = i % SETS;
        way = i % WAYS;
        axi_write(ADDR_INJECT, inject_value(1'b1, 1'b0, 1'b0, positions[i], 0));
        void'(fill_random(set, way));
        drain();
        axi_expect(ADDR_INJECT, inject_value(1'b0, 1'b0, 1'b0, positions[i], 0));
        tags.delete();
        tags.push_back(read0(set, way, i % 4));
        tags.push_back(evict1(set, way, (i + 1) % 4));
        drain();
        for (int port = 0; port < 2; port++) begin
          record = find_completed(port, tag_id[tags[port]], accepted_cycle[tags[port]]);
          if (record.data != golden[way][set] || record.corrected != 4'b0001 || record.uncorrectable != 4'b0000) begin
            fail($sformatf("single error at %0d: corrected %b uncorrectable %b", positions[i], record.corrected,
                           record.uncorrectable));
          end
        end
      end

      // one-shot on a later chunk of a repaired way
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        line_data_t line;
        way = chunk % 2 == 0 ? 3 : 8;
        set = 30 + chunk;
        line = random_line();
        for (int k = 0; k < chunk; k++) begin
          void'(transfer1(set, way, k, line[k]));
        end
        drain();
        axi_write(ADDR_INJECT, inject_value(1'b1, 1'b0, 1'b0, 17 + 50 * chunk, 0));
        for (int k = chunk; k < CHUNKS; k++) begin
          void'(transfer1(set, way, k, line[k]));
        end
        golden[way][set] = line;
        golden_valid[way][set] = 1'b1;
        drain();
        tags.delete();
        tags.push_back(read0(set, way, chunk));
        drain();
        record = find_completed(0, tag_id[tags[0]], accepted_cycle[tags[0]]);
        if (record.data != line || record.corrected != 4'(1 << chunk)) begin
          fail($sformatf("one-shot on chunk %0d: corrected %b", chunk, record.corrected));
        end
      end

      // one-shot double error on one chunk
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        for (int half = 0; half < 2; half++) begin
          line_data_t line;
          way = (3 * chunk + 7 * half) % WAYS;
          set = 34 + chunk;
          line = random_line();
          for (int k = 0; k < chunk; k++) begin
            void'(transfer1(set, way, k, line[k]));
          end
          drain();
          axi_write(ADDR_INJECT, inject_value(1'b1, 1'b1, 1'b0, 256 + chunk, 265 - chunk));
          for (int k = chunk; k < CHUNKS; k++) begin
            void'(transfer1(set, way, k, line[k]));
          end
          golden[way][set] = line;
          golden_valid[way][set] = 1'b1;
          drain();
          axi_expect(ADDR_INJECT, inject_value(1'b0, 1'b1, 1'b0, 256 + chunk, 265 - chunk));
          tags.delete();
          tags.push_back(read0(set, way, (chunk + 1 + half) % CHUNKS));
          tags.push_back(evict1(set, way, chunk));
          drain();
          for (int port = 0; port < 2; port++) begin
            record = find_completed(port, tag_id[tags[port]], accepted_cycle[tags[port]]);
            if (record.data != line || record.corrected != 4'b0000 || record.uncorrectable != 4'(1 << chunk)) begin
              fail($sformatf("double error on chunk %0d of way %0d: corrected %b uncorrectable %b", chunk, way,
                             record.corrected, record.uncorrectable));
            end
          end
        end
      end

      // persistent single, double and out-of-range positions
      inject_fill(40, 0, inject_value(1'b1, 1'b0, 1'b1, 77, 0));
      inject_fill(40, 3, inject_value(1'b1, 1'b0, 1'b1, 262, 0));
      pairs = '{5, 200, 10, 260, 256, 265, 255, 256, 0, 1, 100, 101};
      for (int i = 0; i < pairs.size(); i += 2) begin
        inject_fill(41 + i / 2, i % WAYS, inject_value(1'b1, 1'b1, 1'b1, pairs[i], pairs[i + 1]), 1'b0);
        inject_fill(41 + i / 2, 8, inject_value(1'b1, 1'b1, 1'b1, pairs[i], pairs[i + 1]), 1'b0);
      end
      inject_fill(48, 1, inject_value(1'b1, 1'b1, 1'b0, 3, 77), 1'b0);
      inject_fill(48, 2, inject_value(1'b1, 1'b0, 1'b1, 300, 0));
      inject_fill(48, 4, inject_value(1'b1, 1'b1, 1'b1, 40, 40));
      inject_fill(48, 5, inject_value(1'b1, 1'b1, 1'b1, 7, 400));
      inject_fill(48, 6, inject_value(1'b1, 1'b1, 1'b1, 511, 266));
      inject_fill(48, 7, inject_value(1'b0, 1'b1, 1'b1, 1, 2));
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 40; s < 49; s++) begin
          if (model.storage.data_known[w][1][s]) begin
            tags.delete();
            tags.push_back(read0(s, w, int'($urandom % 4)));
            tags.push_back(evict1(s, w, int'($urandom % 4)));
          end
        end
      end
      drain();

      // error log against the model, then clear
      axi_read(ADDR_CE_COUNT, value);
      axi_read(ADDR_UE_COUNT, value);
      axi_read(ADDR_STATUS, value);
      axi_read(ADDR_UE_ADDR, value);
      if (registers.regs[STATUS][1:0] != 2'b11) begin
        fail("status does not show both error kinds");
      end
      axi_write(ADDR_STATUS, 32'h7, 4'h0);
      axi_expect(ADDR_STATUS, {29'h0, registers.regs[STATUS][2:0]});
      axi_write(ADDR_STATUS, 32'h1);
      axi_read(ADDR_STATUS, value);
      if (value[0]) begin
        fail("status bit 0 not cleared");
      end
      axi_write(ADDR_STATUS, 32'h6);
      axi_expect(ADDR_STATUS, 32'h0);

      // uncorrectable address after a clear, then a further one
      tags.delete();
      tags.push_back(read0(41, 0, 2));
      drain();
      axi_expect(ADDR_UE_ADDR, {8'h0, 8'(tag_id[tags[0]]), 3'h0, 1'b0, 2'd2, 4'd0, 6'd41});
      axi_expect(ADDR_STATUS, 32'h6);
      axi_write(ADDR_STATUS, 32'h2);
      tags.delete();
      tags.push_back(evict1(42, 2, 1));
      drain();
      axi_expect(ADDR_UE_ADDR, {8'h0, 8'(tag_id[tags[0]]), 3'h0, 1'b1, 2'd1, 4'd2, 6'd42});
      axi_expect(ADDR_STATUS, 32'h6);

      // two uncorrectable beats in one cycle
      axi_write(ADDR_STATUS, 32'h7);
      axi_write(ADDR_UE_COUNT, 32'h0);
      tags.delete();
      tags.push_back(read0(41, 0, 3, cycle + 4));
      tags.push_back(evict1(42, 2, 0, cycle + 4));
      drain();
      if (accepted_cycle[tags[0]] != accepted_cycle[tags[1]]) begin
        fail("two-port uncorrectable case not accepted on one edge");
      end
      if (first_beat(0, tags[0]) != first_beat(1, tags[1])) begin
        fail("two-port uncorrectable beats not in one cycle");
      end
      axi_expect(ADDR_UE_ADDR, {8'h0, 8'(tag_id[tags[0]]), 3'h0, 1'b0, 2'd3, 4'd0, 6'd41});
      axi_expect(ADDR_STATUS, 32'h6);
      axi_expect(ADDR_UE_COUNT, 32'd8);

      // saturation and loads with strobes
      axi_write(ADDR_CE_COUNT, 32'h0000_fffd);
      axi_write(ADDR_UE_COUNT, 32'hffff_fffe);
      tags.delete();
      tags.push_back(read0(40, 0, 0));
      tags.push_back(evict1(41, 0, 0));
      drain();
      axi_expect(ADDR_CE_COUNT, 32'h0000_ffff);
      axi_expect(ADDR_UE_COUNT, 32'h0000_ffff);
      axi_write(ADDR_CE_COUNT, 32'h1234_5678, 4'b0001);
      axi_expect(ADDR_CE_COUNT, 32'h0000_ff78);
      axi_write(ADDR_CE_COUNT, 32'h1234_5678, 4'b1110);
      axi_expect(ADDR_CE_COUNT, 32'h0000_5678);
      axi_write(ADDR_UE_COUNT, 32'h0000_0000, 4'b0010);
      axi_expect(ADDR_UE_COUNT, 32'h0000_00ff);
      axi_write(ADDR_UE_ADDR, 32'hffff_ffff);
      axi_read(ADDR_UE_ADDR, value);

      write_against_beat();
      clear_against_beat();

      // corrected beats counted without an injection armed
      axi_read(ADDR_CE_COUNT, value);
      check_golden(0, 49);
      axi_read(ADDR_CE_COUNT, value);
      axi_read(ADDR_UE_COUNT, value);

      // each codeword position in all sub-banks
      // a single injection must leave the stray second position alone
      for (int position = 0; position < CODE_W; position++) begin
        axi_write(ADDR_INJECT, inject_value(1'b1, 1'b0, 1'b1, position, (position * 3 + 1) % CODE_W));
        for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
          void'(fill_random(50 + position % 8, 2 * subbank + position % 2));
        end
        drain();
        axi_write(ADDR_INJECT, 32'h0);
        tags.delete();
        for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
          way = 2 * subbank + position % 2;
          golden_valid[way][50 + position % 8] = 1'b1;
          tags.push_back(read0(50 + position % 8, way, subbank % 4));
        end
        drain();
        foreach (tags[i]) begin
          record = find_completed(0, tag_id[tags[i]], accepted_cycle[tags[i]]);
          if (record.corrected != 4'b1111 || record.uncorrectable != 4'b0000) begin
            fail($sformatf("sweep at %0d, sub-bank %0d: corrected %b uncorrectable %b", position, i,
                           record.corrected, record.uncorrectable));
          end
        end
      end

      // the uncorrectable address names every way
      for (int w = 0; w < WAYS; w++) begin
        inject_fill(60, w, inject_value(1'b1, 1'b1, 1'b1, 3 + w, 130 + w), 1'b0);
        axi_write(ADDR_STATUS, 32'h7);
        tags.delete();
        tags.push_back(read0(60, w, w % 4));
        drain();
        axi_expect(ADDR_UE_ADDR, {8'h0, 8'(tag_id[tags[0]]), 3'h0, 1'b0, 2'(w % 4), 4'(w), 6'd60});
        axi_write(ADDR_STATUS, 32'h7);
        tags.delete();
        tags.push_back(evict1(60, w, (w + 1) % 4));
        drain();
        axi_expect(ADDR_UE_ADDR, {8'h0, 8'(tag_id[tags[0]]), 3'h0, 1'b1, 2'((w + 1) % 4), 4'(w), 6'd60});
      end

      stored_syndromes();
    endtask

    // three data bits whose columns add up to a syndrome, from a random first bit
    function chunk_t error_pattern(int syndrome, int owner [1024]);
      chunk_t pattern;
      int first;
      first = int'($urandom % DATA_W);
      for (int step = 0; step < DATA_W; step++) begin
        int a;
        a = (first + step) % DATA_W;
        for (int b = 0; b < DATA_W; b++) begin
          int c;
          c = owner[syndrome ^ int'(COLUMNS[a]) ^ int'(COLUMNS[b])];
          if (b != a && c >= 0 && c != a && c != b) begin
            pattern = '0;
            pattern[a] = 1'b1;
            pattern[b] = 1'b1;
            pattern[c] = 1'b1;
            return pattern;
          end
        end
      end
      fail($sformatf("no three data columns add up to syndrome %0d", syndrome));
      return '0;
    endfunction

    // odd syndromes that match no column
    // the words are replaced in the data subarrays after a clean fill, because
    // no port can store three errors in a chunk
    task stored_syndromes();
      int owner [1024];
      int unmatched [$];
      int chosen [CHUNKS];
      int weight;
      int pick;
      int set;
      int edit;
      line_data_t stored [WAYS];
      int syndrome [WAYS][CHUNKS];
      int tags [WAYS][2];
      completed_t record;

      // odd values that are neither a data column nor a check bit
      for (int value = 0; value < 1024; value++) begin
        owner[value] = -1;
      end
      for (int i = 0; i < DATA_W; i++) begin
        owner[int'(COLUMNS[i])] = i;
      end
      for (int value = 0; value < 1024; value++) begin
        if ($countones(value) % 2 == 1 && $countones(value) > 1 && owner[value] < 0) begin
          unmatched.push_back(value);
        end
      end
      if (!(803 inside {unmatched})) begin
        fail("syndrome 803 is not an unmatched odd value of the code");
      end

      // the lowest of weight 5, 7 and 9, and one at random
      for (int i = 0; i < CHUNKS; i++) begin
        chosen[i] = -1;
      end
      foreach (unmatched[i]) begin
        weight = $countones(unmatched[i]);
        if (weight >= 5 && chosen[(weight - 5) / 2] < 0) begin
          chosen[(weight - 5) / 2] = unmatched[i];
        end
      end
      pick = int'($urandom % unmatched.size());
      chosen[3] = unmatched[pick];

      // way a takes syndrome 803 in all chunks and way b the chosen values, so
      // that each value passes through all correctors
      set = 62;
      for (int way = 0; way < WAYS; way++) begin
        line_data_t line;
        line = random_line();
        void'(fill_line(set, way, line));
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
          syndrome[way][chunk] = way % 2 == 0 ? 803 : chosen[chunk];
          stored[way][chunk] = line[chunk] ^ error_pattern(syndrome[way][chunk], owner);
        end
      end
      drain();

      // backdoor words, and the same words in the bench copy
      for (int way = 0; way < WAYS; way++) begin
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
          edit = int'(sram_backdoor_pkg::count);
          if (edit >= $size(sram_backdoor_pkg::match)) begin
            fail("sram backdoor full");
            return;
          end
          sram_backdoor_pkg::match[edit] = golden[way][set][chunk];
          sram_backdoor_pkg::word[edit] = stored[way][chunk];
          sram_backdoor_pkg::count = sram_backdoor_pkg::count + 1;
          model.storage.write_data(way, set, chunk, registers.repair_enable(way), registers.repair_index(way),
                                   stored[way][chunk]);
        end
        golden_valid[way][set] = 1'b0;
      end
      tick(2);

      axi_write(ADDR_CE_COUNT, 32'h0);
      axi_write(ADDR_UE_COUNT, 32'h0);
      for (int way = 0; way < WAYS; way++) begin
        tags[way][0] = read0(set, way, way % CHUNKS);
        tags[way][1] = evict1(set, way, (way + 2) % CHUNKS);
      end
      drain();
      for (int way = 0; way < WAYS; way++) begin
        for (int port = 0; port < 2; port++) begin
          record = find_completed(port, tag_id[tags[way][port]], accepted_cycle[tags[way][port]]);
          if (record.data != stored[way]) begin
            fail($sformatf("stored syndromes on way %0d port %0d: data not as stored", way, port));
          end
          if (record.corrected != 4'b0000 || record.uncorrectable != 4'b1111) begin
            fail($sformatf("stored syndromes %0d %0d %0d %0d on way %0d port %0d: corrected %b uncorrectable %b",
                           syndrome[way][0], syndrome[way][1], syndrome[way][2], syndrome[way][3], way, port,
                           record.corrected, record.uncorrectable));
          end
        end
      end
      axi_expect(ADDR_UE_COUNT, 32'(2 * WAYS * CHUNKS));
      axi_expect(ADDR_CE_COUNT, 32'h0);
    endtask

    // register write against a corrected beat
    // when both fall in one cycle the count takes the write and the status
    // keeps the beat, which moves the count one cycle after the status
    task write_against_beat();
      int latency;
      int tag;
      int first_count;
      int first_status;
      logic [31:0] value;
      first_count = -100;
      first_status = -100;
      tag = axi_push(1'b1, ADDR_CE_COUNT, 32'h0, 4'hf, 0);
      axi_wait_done(tag);
      latency = axi_results[tag].handshake_cycle - axi_results[tag].start_cycle;
      for (int target = 0; target < 2; target++) begin
        for (int offset = -4; offset < 14; offset++) begin
          int axi_start;
          int read_tag;
          int address;
          address = target == 0 ? ADDR_CE_COUNT : ADDR_STATUS;
          drain();
          axi_write(address, target == 0 ? 32'h0 : 32'h7);
          axi_start = cycle + 14;
          if (axi_start % 2 == 0) begin
            axi_start++;
          end
          read_tag = read0(0, 0, 0, axi_start + latency + offset - 8);
          while (cycle < axi_start - 1) begin
            tick();
          end
          tag = axi_push(1'b1, address, target == 0 ? 32'h100 : 32'h1, 4'hf, 0);
          axi_wait_done(tag);
          drain();
          if (accepted_cycle[read_tag] != axi_start + latency + offset - 8
              || axi_results[tag].handshake_cycle != axi_start + latency) begin
            fail($sformatf("write against beat not as planned: read at %0d, write at %0d", accepted_cycle[read_tag],
                           axi_results[tag].handshake_cycle));
          end
          axi_read(address, value);
          if (target == 0 && value == 32'h101 && first_count == -100) begin
            first_count = offset;
          end
          if (target == 1 && value[0] && first_status == -100) begin
            first_status = offset;
          end
        end
      end
      $display("beat against write: count first includes the beat at offset %0d, status at %0d", first_count,
               first_status);
      if (first_status == -100 || first_count != first_status + 1) begin
        fail("a write and a beat in one cycle: the count must take the write and the status the beat");
      end
    endtask

    // status clear against uncorrectable beats
    // the beat in the cycle of the clear counts as after it, so STATUS[1] left
    // at 1 must come with UE_ADDR naming a beat of the new line
    task clear_against_beat();
      int latency;
      int span;
      int tag;
      int first_after;
      logic [31:0] earlier;
      logic [31:0] status;
      logic [31:0] address;

      inject_fill(58, 4, inject_value(1'b1, 1'b1, 1'b1, 21, 140), 1'b0);
      inject_fill(59, 6, inject_value(1'b1, 1'b1, 1'b1, 37, 262), 1'b0);
      earlier = {8'h0, 8'h2e, 3'h0, 1'b1, 2'd1, 4'd4, 6'd58};
      tag = axi_push(1'b1, ADDR_STATUS, 32'h7, 4'hf, 0);
      axi_wait_done(tag);
      latency = axi_results[tag].handshake_cycle - axi_results[tag].start_cycle;
      span = axi_results[tag].bvalid_cycle - axi_results[tag].handshake_cycle;
      first_after = -100;

      for (int offset = -6; offset <= span + 1; offset++) begin
        int axi_start;
        int read_tag;
        int critical;
        int first;
        int handshake;
        int bvalid;
        bit allowed;

        // STATUS[1] held by the earlier line alone
        axi_write(ADDR_STATUS, 32'h7);
        void'(push_request(1, 1'b0, 58, 4, 1, 8'h2e, random_chunk(), 0));
        drain();
        axi_write(ADDR_STATUS, 32'h4);
        axi_expect(ADDR_STATUS, 32'h2);
        axi_expect(ADDR_UE_ADDR, earlier);

        critical = (offset + 8) % CHUNKS;
        axi_start = cycle + 20;
        if (axi_start % 2 == 0) begin
          axi_start++;
        end
        read_tag = push_request(0, 1'b0, 59, 6, critical, 8'h55, '0, axi_start + latency + offset - 8);
        while (cycle < axi_start - 1) begin
          tick();
        end
        tag = axi_push(1'b1, ADDR_STATUS, 32'h2, 4'hf, 0);
        axi_wait_done(tag);
        drain();
        first = first_beat(0, read_tag);
        handshake = axi_results[tag].handshake_cycle;
        bvalid = axi_results[tag].bvalid_cycle;
        if (accepted_cycle[read_tag] != axi_start + latency + offset - 8 || handshake != axi_start + latency
            || first != handshake + offset) begin
          fail($sformatf("clear against beats not as planned: read at %0d, first beat at %0d, write at %0d",
                         accepted_cycle[read_tag], first, handshake));
        end
        axi_read(ADDR_STATUS, status);
        axi_read(ADDR_UE_ADDR, address);

        // any split that the write's window allows
        allowed = 1'b0;
        for (int split = 0; split <= CHUNKS; split++) begin
          logic [31:0] expected_status;
          logic [31:0] expected_address;
          if (split > 0 && first + split - 1 >= bvalid) begin
            continue;
          end
          if (split < CHUNKS && first + split < handshake) begin
            continue;
          end
          expected_status = split == CHUNKS ? 32'h4 : 32'h6;
          expected_address = split == CHUNKS ? earlier
                             : {8'h0, 8'h55, 3'h0, 1'b0, 2'((critical + split) % CHUNKS), 4'd6, 6'd59};
          if (status == expected_status && address == expected_address) begin
            allowed = 1'b1;
            if (split < CHUNKS && first_after == -100) begin
              first_after = offset;
            end
          end
        end
        if (!allowed) begin
          fail($sformatf("clear of STATUS[1] at %0d, bvalid at %0d, beats at %0d to %0d: STATUS %08h UE_ADDR %08h",
                         handshake, bvalid, first, first + CHUNKS - 1, status, address));
        end
      end
      $display("clear against beats: UE_ADDR first names the new line at offset %0d", first_after);
    endtask

    // registers, strobes and unmapped addresses
    task test_axi();
      int unmapped [$];
      logic [31:0] value;
      int tags [$];

      for (int address = 0; address < 8'h54; address += 4) begin
        if (register_file::mapped(address)) begin
          axi_expect(address, 32'h0);
        end
      end
      unmapped = '{8'h30, 8'h34, 8'h38, 8'h3c, 8'h54, 8'h58, 8'h5c, 8'h60, 8'h7c, 8'h80, 8'h84, 8'hc0, 8'hc4,
                   8'hd0, 8'hfc};
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], value);
      end

      // repair pointers and their strobes
      for (int way = 0; way < WAYS; way++) begin
        axi_write(way * 4, 32'hffff_fff8 | way);
        axi_expect(way * 4, way & 7);
        axi_write(way * 4, 32'h7, 4'b1110);
        axi_expect(way * 4, way & 7);
      end
      for (int way = 0; way < WAYS; way++) begin
        axi_write(way * 4, 32'h0);
      end
      axi_write(8'h00, 32'h5);
      axi_expect(8'h00, 32'h5);
      axi_write(8'h2c, 32'h3);
      axi_expect(8'h2c, 32'h3);

      // counters, status, address, injection
      axi_write(ADDR_CE_COUNT, 32'habcd_1234);
      axi_expect(ADDR_CE_COUNT, 32'h0000_1234);
      axi_write(ADDR_CE_COUNT, 32'h0000_5600, 4'b0010);
      axi_expect(ADDR_CE_COUNT, 32'h0000_5634);
      axi_write(ADDR_CE_COUNT, 32'hffff_ffff, 4'b1100);
      axi_expect(ADDR_CE_COUNT, 32'h0000_5634);
      axi_write(ADDR_UE_COUNT, 32'h0000_beef);
      axi_expect(ADDR_UE_COUNT, 32'h0000_beef);
      axi_write(ADDR_UE_COUNT, 32'h0000_0011, 4'b0001);
      axi_expect(ADDR_UE_COUNT, 32'h0000_be11);
      axi_write(ADDR_UE_ADDR, 32'hffff_ffff);
      axi_expect(ADDR_UE_ADDR, 32'h0);
      axi_write(ADDR_STATUS, 32'hffff_ffff);
      axi_expect(ADDR_STATUS, 32'h0);
      axi_write(ADDR_INJECT, 32'hffff_fff8);
      axi_expect(ADDR_INJECT, 32'h01ff_1ff0);
      axi_write(ADDR_INJECT, 32'h0000_0000, 4'b0100);
      axi_expect(ADDR_INJECT, 32'h0100_1ff0);
      axi_write(ADDR_INJECT, 32'h0000_0000, 4'b1011);
      axi_expect(ADDR_INJECT, 32'h0000_0000);
      axi_write(ADDR_INJECT, 32'h0000_0006);
      axi_expect(ADDR_INJECT, 32'h0000_0006);
      axi_write(ADDR_INJECT, 32'h0);

      // unmapped writes change nothing
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], 32'hffff_ffff);
      end
      for (int address = 0; address < 8'h54; address += 4) begin
        if (register_file::mapped(address)) begin
          axi_read(address, value);
        end
      end
      axi_expect(8'h00, 32'h5);
      axi_expect(ADDR_CE_COUNT, 32'h0000_5634);
      axi_expect(ADDR_INJECT, 32'h0);

      // read and write in flight together, long handshakes
      for (int i = 0; i < 24; i++) begin
        int address;
        address = (i % 3 == 0) ? ADDR_CE_COUNT : (i % 3 == 1 ? 8'h28 : 8'h38);
        tags.delete();
        tags.push_back(axi_push(1'b1, address, $urandom, 4'($urandom), int'($urandom % 6)));
        tags.push_back(axi_push(1'b0, (i % 2 == 0) ? address : 8'h1c, 32'h0, 4'h0, int'($urandom % 6)));
        axi_wait_done(tags[0]);
        axi_wait_done(tags[1]);
      end
      for (int address = 0; address < 8'h54; address += 4) begin
        if (register_file::mapped(address)) begin
          axi_read(address, value);
        end
      end

      // lines still work with pointers set by this test
      for (int way = 0; way < WAYS; way++) begin
        axi_write(way * 4, 32'h0);
      end
      fill_sets(0, 2);
      check_golden(0, 2);
    endtask

    // core reset alone in mid-traffic, each phase, with fills cut and an access right after
    task test_reset_core();
      logic [31:0] value;
      set_repair(5, 1'b1, 2);
      set_repair(2, 1'b1, 0);
      set_repair(9, 1'b1, 3);
      fill_sets(0, 8);

      for (int variant = 0; variant < 8; variant++) begin
        int length;
        int axi_tags [$];
        int tags [$];
        int high;
        line_data_t line;

        background_on = 1'b1;
        background_fills = 1'b1;
        background(0, 8);
        tick(20 + int'($urandom % 20));
        while (cycle % 2 != variant % 2) begin
          tick();
        end
        length = variant < 3 ? 8 : 8 + int'($urandom % 12);
        axi_tags.delete();
        axi_tags.push_back(axi_push(1'b1, ADDR_CE_COUNT, 32'h100 * variant, 4'hf));

        // a fill cut between its transfers 1 and 2
        if (variant == 2 || variant == 3) begin
          stop_background();
          void'(transfer1(20, 4, 0, random_chunk()));
          void'(transfer1(20, 4, 1, random_chunk()));
          golden_valid[4][20] = 1'b0;
          while (port_queue[1].size() != 0) begin
            tick();
          end
        end

        if (variant >= 6) begin
          #(period_ns * 0.3);
          rst_n = 1'b0;
          @(edge_done);
        end else begin
          rst_n <= 1'b0;
          tick();
        end
        axi_tags.push_back(axi_push(1'b0, 8'h14, 32'h0, 4'h0));
        tick(2);
        stop_background();
        background_fills = 1'b0;
        port_queue[0].delete();
        port_queue[1].delete();
        for (int set = background_first_set; set < background_first_set + 8; set++) begin
          for (int way = 0; way < WAYS; way++) begin
            golden_valid[way][set] = 1'b0;
          end
        end

        // first transfers wait for ready
        tags.delete();
        tags.push_back(read0(3, 5, variant % 4));
        line = random_line();
        if (variant == 2) begin
          tags.push_back(transfer1(20, 4, 2, random_chunk()));
          void'(transfer1(20, 4, 3, random_chunk()));
          void'(fill_line(21, 4, line));
        end else begin
          tags.push_back(fill_line(21, 4, line));
        end
        tags.push_back(evict1(21, 4, 1));
        tags.push_back(evict1(4, 9, 2));
        tick(length - 3);
        rst_n <= 1'b1;
        tick();
        high = cycle;
        drain();
        if (!accepted_cycle.exists(tags[0]) || accepted_cycle[tags[0]] != high + 3) begin
          fail($sformatf("port 0 first transfer after the core reset at %0d, expected %0d",
                         accepted_cycle.exists(tags[0]) ? accepted_cycle[tags[0]] : -1, high + 3));
        end
        if (!accepted_cycle.exists(tags[1]) || accepted_cycle[tags[1]] != high + 3) begin
          fail($sformatf("port 1 first transfer after the core reset at %0d, expected %0d",
                         accepted_cycle.exists(tags[1]) ? accepted_cycle[tags[1]] : -1, high + 3));
        end
        if (first_beat(0, tags[0]) != high + 11) begin
          fail("first read after the core reset not at 8 cycles");
        end
        expect_line(0, tags[0], golden[5][3], "first read after the core reset");
        expect_line(1, tags[2], line, "eviction of the line filled after the core reset");
        expect_line(1, tags[3], golden[9][4], "eviction after the core reset");
        foreach (axi_tags[i]) begin
          axi_wait_done(axi_tags[i]);
          if (axi_results[axi_tags[i]].aborted || axi_results[axi_tags[i]].resp != 2'b00) begin
            fail("axi access during the core reset did not complete");
          end
        end
        axi_expect(ADDR_CE_COUNT, 32'h100 * variant);
      end

      axi_expect(5 * 4, repair_value(1'b1, 2));
      axi_expect(2 * 4, repair_value(1'b1, 0));
      axi_expect(9 * 4, repair_value(1'b1, 3));
      check_golden(0, 8);
      check_golden(20, 2);

      // read on the edge that first samples rst_n low
      // the reset has the minimum length, and the read must leave no beat in
      // any sub-bank
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        drain();
        tick(4);
        void'(read0(7, 2 * subbank, subbank % 4, cycle + 2));
        tick();
        rst_n <= 1'b0;
        tick(8);
        rst_n <= 1'b1;
        tick(24);
      end
    endtask

    // axi reset alone under traffic
    // traffic and the error log must keep running
    task test_reset_axi();
      logic [31:0] value;
      int withdrawn_tag;
      int waited;
      inject_fill(0, 7, inject_value(1'b1, 1'b0, 1'b1, 33, 0));
      inject_fill(1, 7, inject_value(1'b1, 1'b0, 1'b1, 260, 0));
      set_repair(6, 1'b1, 1);
      fill_sets(0, 8, 0, 7);
      fill_sets(0, 8, 8, 3);
      background_exclude = 11;

      for (int variant = 0; variant < 9; variant++) begin
        int write_tag;
        int read_tag;
        int tags [$];
        int high;
        logic [31:0] previous;

        axi_read(8'h2c, previous);
        background_on = 1'b1;
        background(0, 8);
        tick(10);
        write_tag = axi_push(1'b1, 8'h2c, repair_value(variant % 2, variant % 4), 4'hf, 3);
        while (axi_state[0] == 0) begin
          tick();
        end
        if (variant % 3 == 1) begin
          while (axi_state[0] != 2) begin
            tick();
          end
        end else if (variant % 3 == 2) begin
          while (axi_state[0] != 2) begin
            tick();
          end
          tick(variant);
        end
        if (variant >= 6) begin
          #(period_ns * 0.6);
          axi_rst_n = 1'b0;
          @(edge_done);
        end else begin
          while (axi_clk != variant % 2) begin
            tick();
          end
          axi_rst_n <= 1'b0;
          tick();
        end
        tick(variant < 3 ? 7 : 7 + 2 * int'($urandom % 6));
        read_tag = axi_push(1'b0, ADDR_CE_COUNT, 32'h0, 4'h0, 0);
        tags.push_back(axi_push(1'b1, ADDR_UE_COUNT, 32'h10 + variant, 4'hf, 0));
        while (axi_clk) begin
          tick();
        end
        axi_rst_n <= 1'b1;
        tick();
        high = cycle;
        axi_wait_done(read_tag);
        axi_wait_done(tags[0]);
        if (axi_results[read_tag].handshake_cycle != axi_high_cycle + 6) begin
          fail($sformatf("first axi read after the axi reset at %0d, expected %0d",
                         axi_results[read_tag].handshake_cycle, axi_high_cycle + 6));
        end
        if (axi_results[tags[0]].handshake_cycle != axi_high_cycle + 6) begin
          fail($sformatf("first axi write after the axi reset at %0d, expected %0d",
                         axi_results[tags[0]].handshake_cycle, axi_high_cycle + 6));
        end
        if (axi_results[write_tag].aborted) begin
          aborted_writes++;
        end
        tick(6);
        stop_background();
        drain();
        axi_read(8'h2c, value);
        if (value != previous && value != repair_value(variant % 2, variant % 4)) begin
          fail($sformatf("write cut by the axi reset left %08h", value));
        end
        axi_expect(ADDR_UE_COUNT, 32'h10 + variant);
        axi_read(ADDR_CE_COUNT, value);
        axi_expect(6 * 4, repair_value(1'b1, 1));
      end

      // a write cut by the axi reset around its handshake, then a write whose
      // lanes miss every field, which must keep whichever outcome the cut write had
      for (int attempt = 0; attempt < 4; attempt++) begin
        int write_tag;
        logic [31:0] previous;
        logic [31:0] written;
        axi_read(8'h2c, previous);
        written = previous ^ 32'h5;
        write_tag = axi_push(1'b1, 8'h2c, written, 4'hf, 0);
        while (axi_state[0] == 0) begin
          tick();
        end
        tick(2 * attempt);
        axi_rst_n <= 1'b0;
        tick(8);
        axi_rst_n <= 1'b1;
        axi_wait_done(write_tag);
        if (axi_results[write_tag].aborted) begin
          aborted_writes++;
        end
        axi_write(8'h2c, 32'hffff_ffff, 4'b1110);
        axi_read(8'h2c, value);
        if (value != previous && value != written) begin
          fail($sformatf("cut write and a later write left %08h, expected %08h or %08h", value, previous, written));
        end
      end

      // write withdrawn as the axi reset falls
      // the pin falls inside the axi_clk cycle in which AWREADY and WREADY are
      // 1, so the next edge sees both readies with both valids already low
      drain();
      axi_write(ADDR_CE_COUNT, 32'hb8);
      withdrawn_tag = axi_push(1'b1, ADDR_CE_COUNT, 32'ha004, 4'hf, 0);
      waited = 0;
      tick();
      while ((axi_clk || !s_axi_awready) && waited < 40) begin
        tick();
        waited++;
      end
      if (!s_axi_awready || !s_axi_wready) begin
        fail("withdrawn write: AWREADY and WREADY never rose");
      end
      axi_rst_n <= 1'b0;
      tick();
      if (!s_axi_awready || !s_axi_wready || s_axi_awvalid || s_axi_wvalid) begin
        fail($sformatf("withdrawn write at the first reset edge: awready %0d wready %0d awvalid %0d wvalid %0d",
                       s_axi_awready, s_axi_wready, s_axi_awvalid, s_axi_wvalid));
      end
      tick(8);
      axi_rst_n <= 1'b1;
      axi_wait_done(withdrawn_tag);
      if (!axi_results[withdrawn_tag].aborted || axi_results[withdrawn_tag].handshake_cycle != 0) begin
        fail($sformatf("withdrawn write taken by the master at %0d", axi_results[withdrawn_tag].handshake_cycle));
      end
      axi_expect(ADDR_CE_COUNT, 32'hb8);

      background_exclude = -1;
      $display("axi writes cut by the axi reset: %0d", aborted_writes);
      check_golden(0, 8);
    endtask

    function int probe_way(int variant, int which);
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++) begin
        if (way != variant && way != 11 - variant) begin
          if (count == which) begin
            return way;
          end
          count++;
        end
      end
      return 0;
    endfunction

    // both resets together
    // the register file must start again from 0
    task test_reset_both();
      logic [31:0] value;
      for (int variant = 0; variant < 6; variant++) begin
        int core_low;
        int axi_low;
        int core_length;
        int axi_length;
        int tags [$];
        int axi_tags [$];
        int core_high;
        int axi_high;

        set_repair(variant, 1'b1, variant % 4);
        set_repair(11 - variant, 1'b1, (variant + 1) % 4);
        fill_sets(0, 4);
        inject_fill(5, variant, inject_value(1'b1, 1'b0, 1'b1, 9, 0));
        inject_fill(6, variant, inject_value(1'b1, 1'b1, 1'b1, 9, 10));
        axi_write(ADDR_INJECT, inject_value(1'b1, 1'b1, 1'b1, 12, 13));
        tags.delete();
        tags.push_back(read0(5, variant, 0));
        tags.push_back(evict1(6, variant, 0));
        drain();

        background_on = 1'b1;
        background(0, 4);
        tick(10 + variant);
        axi_tags.delete();
        axi_tags.push_back(axi_push(1'b1, ADDR_CE_COUNT, 32'h55, 4'hf, 2));
        while (axi_state[0] == 0) begin
          tick();
        end
        tick(variant % 3);

        // start times and lengths per variant
        core_low = 0;
        axi_low = 0;
        core_length = 8;
        axi_length = 8;
        case (variant)
          1: begin axi_low = 3; core_length = 14; end
          2: begin core_low = 2; axi_length = 16; end
          3: begin core_low = 1; core_length = 11; axi_length = 9; end
          4: begin axi_low = 1; core_length = 8 + 2 * int'($urandom % 5); axi_length = 10; end
          5: begin core_length = 9; axi_length = 12; end
          default: ;
        endcase
        if (variant == 5) begin
          #(period_ns * 0.4);
          rst_n = 1'b0;
          axi_rst_n = 1'b0;
          @(edge_done);
          stop_background();
          port_queue[0].delete();
          port_queue[1].delete();
          tick(core_length - 3);
          rst_n <= 1'b1;
          tick(axi_length - core_length);
          axi_rst_n <= 1'b1;
          tick();
          core_high = cycle - (axi_length - core_length);
          axi_high = cycle;
        end else begin
          core_high = -1;
          axi_high = -1;
          for (int step = 0; step < 40; step++) begin
            if (step == core_low) begin
              rst_n <= 1'b0;
            end
            if (step == core_low + core_length) begin
              rst_n <= 1'b1;
            end
            if (step == axi_low) begin
              axi_rst_n <= 1'b0;
            end
            if (step == axi_low + axi_length) begin
              axi_rst_n <= 1'b1;
            end
            tick();
            if (step == 2) begin
              stop_background();
              port_queue[0].delete();
              port_queue[1].delete();
              tags.delete();
              tags.push_back(read0(1, probe_way(variant, 0), 1));
              tags.push_back(evict1(2, probe_way(variant, 1), 2));
              axi_tags.push_back(axi_push(1'b0, ADDR_INJECT, 32'h0, 4'h0, 0));
            end
            if (step == core_low + core_length) begin
              core_high = cycle;
            end
            if (step == axi_low + axi_length) begin
              axi_high = cycle;
            end
            if (core_high >= 0 && axi_high >= 0 && step > 20) begin
              break;
            end
          end
        end
        drain();
        for (int way = 0; way < WAYS; way++) begin
          for (int set = 0; set < SETS; set++) begin
            golden_valid[way][set] = 1'b0;
          end
        end
        for (int address = 0; address < 8'h54; address += 4) begin
          if (register_file::mapped(address)) begin
            axi_expect(address, 32'h0);
          end
        end
        if (variant != 5) begin
          if (accepted_cycle[tags[0]] != core_high_cycle + 3 || accepted_cycle[tags[1]] != core_high_cycle + 3) begin
            fail($sformatf("first transfers after both resets at %0d %0d, expected %0d", accepted_cycle[tags[0]],
                           accepted_cycle[tags[1]], core_high_cycle + 3));
          end
          if (axi_results[axi_tags[1]].handshake_cycle != axi_high_cycle + 6) begin
            fail($sformatf("first axi read after both resets at %0d, expected %0d",
                           axi_results[axi_tags[1]].handshake_cycle, axi_high_cycle + 6));
          end
        end
        if (axi_results[axi_tags[0]].aborted) begin
          aborted_writes++;
        end
        fill_sets(0, 2);
        check_golden(0, 2);
      end
      $display("axi writes cut by both resets: %0d", aborted_writes);

      // disabled pointers across a joint reset
      for (int way = 0; way < WAYS; way++) begin
        set_repair(way, 1'b0, 1 + way % 3);
      end
      fill_sets(0, 4);
      rst_n <= 1'b0;
      axi_rst_n <= 1'b0;
      tick(10);
      rst_n <= 1'b1;
      axi_rst_n <= 1'b1;
      tick(8);
      for (int way = 0; way < WAYS; way++) begin
        axi_expect(way * 4, 32'h0);
      end
      check_golden(0, 4);
      axi_expect(ADDR_STATUS, 32'h0);
      axi_expect(ADDR_CE_COUNT, 32'h0);
      axi_expect(ADDR_UE_COUNT, 32'h0);
    endtask

    // each reset kind started at each cycle around an axi write
    task test_reset_phase();
      logic [31:0] value;
      logic [31:0] previous;
      fill_sets(0, 4, 0, 10);
      background_exclude = 11;
      aborted_writes = 0;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = -2; offset < 8; offset++) begin
          int write_tag;
          int read_tag;
          int probe [$];
          int handshake;
          int high;
          logic [31:0] written;
          int address;

          address = offset % 2 == 0 ? 8'h2c : ADDR_UE_COUNT;
          axi_read(address, previous);
          if (address == 8'h2c) begin
            written = previous ^ 32'h5;
          end else begin
            written = 32'h1000 + offset + 16 * kind;
          end
          background_on = 1'b1;
          background(0, 4);
          tick(8 + int'($urandom % 4));
          write_tag = axi_push(1'b1, address, written, 4'hf, 1);
          while (axi_state[0] == 0) begin
            tick();
          end
          if (offset >= 0) begin
            while (axi_state[0] == 1) begin
              tick();
            end
            handshake = axi_results[write_tag].handshake_cycle;
            while (cycle < handshake + offset) begin
              tick();
            end
          end else begin
            tick(offset + 2);
          end
          if (kind != 1) begin
            rst_n <= 1'b0;
          end
          if (kind != 0) begin
            axi_rst_n <= 1'b0;
          end
          tick(3);
          stop_background();
          port_queue[0].delete();
          port_queue[1].delete();
          probe.delete();
          if (kind != 1) begin
            probe.push_back(read0(2, 3, 1));
          end
          read_tag = axi_push(1'b0, address, 32'h0, 4'h0, 0);
          tick(5);
          rst_n <= 1'b1;
          axi_rst_n <= 1'b1;
          tick();
          high = cycle;
          axi_wait_done(write_tag);
          axi_wait_done(read_tag);
          drain();
          if (kind == 0) begin
            if (axi_results[write_tag].aborted || axi_results[write_tag].resp != 2'b00) begin
              fail($sformatf("axi write at offset %0d of a core reset did not complete", offset));
            end
            if (axi_results[read_tag].data != written) begin
              fail($sformatf("axi write at offset %0d of a core reset not performed", offset));
            end
          end else begin
            if (axi_results[write_tag].aborted) begin
              aborted_writes++;
            end else if (kind == 1 && axi_results[read_tag].data != written) begin
              fail($sformatf("axi write at offset %0d answered before the axi reset not performed", offset));
            end
            if (kind == 2 && axi_results[read_tag].data != 32'h0) begin
              fail($sformatf("register %02h not reset by both resets", address));
            end
            if (kind == 1 && axi_results[read_tag].data != written && axi_results[read_tag].data != previous) begin
              fail($sformatf("axi write at offset %0d of an axi reset half performed", offset));
            end
            if (axi_results[read_tag].handshake_cycle != axi_high_cycle + 6) begin
              fail($sformatf("first axi read after the reset at %0d, expected %0d",
                             axi_results[read_tag].handshake_cycle, axi_high_cycle + 6));
            end
          end
          if (kind != 1) begin
            if (accepted_cycle[probe[0]] != high + 3) begin
              fail($sformatf("first transfer after the core reset at %0d, expected %0d", accepted_cycle[probe[0]],
                             high + 3));
            end
          end
          if (kind == 0 && axi_results[write_tag].aborted) begin
            fail("axi write cut by a core reset");
          end
          if (kind == 2) begin
            for (int way = 0; way < WAYS; way++) begin
              for (int set = 0; set < SETS; set++) begin
                golden_valid[way][set] = 1'b0;
              end
            end
            fill_sets(0, 4, 0, 10);
          end
        end
      end
      background_exclude = -1;
      $display("axi writes cut by a reset: %0d", aborted_writes);
      if (aborted_writes == 0) begin
        fail("no axi write was in flight when a reset started");
      end
      check_golden(0, 4);
    endtask

    // random traffic on both ports and axi, with a reset of a random kind in most segments
    bit random_on = 1'b0;
    int random_sets = 16;
    int random_fill_next = -1;
    bit random_clean = 1'b0;

    task random_traffic();
      fork
        begin
          while (random_on) begin
            int choice;
            if (port_queue[0].size() < 2) begin
              if ($urandom % 40 == 0 && !random_clean) begin
                void'(read0(int'($urandom % SETS), 12 + int'($urandom % 4), int'($urandom % CHUNKS)));
              end else begin
                void'(read0(int'($urandom % random_sets), int'($urandom % WAYS), int'($urandom % CHUNKS)));
              end
            end
            if (port_queue[1].size() < 3) begin
              int set;
              int way;
              int start;
              set = int'($urandom % random_sets);
              way = int'($urandom % WAYS);
              start = cycle + int'($urandom % 3);
              choice = int'($urandom % (random_clean ? 80 : 100));
              if (choice < 45) begin
                void'(evict1(set, way, int'($urandom % CHUNKS), start));
                random_fill_next = -1;
              end else if (choice < 80) begin
                void'(fill_line(set, way, random_line(), start, int'($urandom % 3)));
                random_fill_next = -1;
              end else if (choice < 88) begin
                int last;
                last = int'($urandom % 3);
                for (int k = 0; k <= last; k++) begin
                  void'(transfer1(set, way, k, random_chunk(), start));
                end
                random_fill_next = last + 1;
              end else if (choice < 94) begin
                int index;
                index = 1 + int'($urandom % 3);
                void'(transfer1(set, way, index, random_chunk(), start));
                if (index == random_fill_next) begin
                  random_fill_next = index == 3 ? -1 : index + 1;
                end
              end else if (random_fill_next < 0) begin
                if ($urandom % 2 == 0) begin
                  void'(evict1(set, 12 + int'($urandom % 4), int'($urandom % CHUNKS), start));
                end else begin
                  void'(fill_line(set, 12 + int'($urandom % 4), random_line(), start));
                end
              end
            end
            if (axi_queue[1].size() == 0 && $urandom % 16 == 0) begin
              void'(axi_push(1'b0, 4 * int'($urandom % 64), 32'h0, 4'h0));
            end
            if (axi_queue[0].size() == 0 && axi_state[0] == 0 && $urandom % 64 == 0) begin
              case ($urandom % 3)
                0: void'(axi_push(1'b1, ADDR_CE_COUNT, $urandom, 4'($urandom)));
                1: void'(axi_push(1'b1, ADDR_UE_COUNT, $urandom, 4'($urandom)));
                default: void'(axi_push(1'b1, ADDR_STATUS, $urandom, 4'($urandom)));
              endcase
            end
            tick();
          end
        end
      join_none
    endtask

    task random_reset();
      int kind;
      int core_length;
      int axi_length;
      int offset;
      bit asynchronous;
      kind = 1 + int'($urandom % 3);
      core_length = 8 + int'($urandom % 12);
      axi_length = 8 + int'($urandom % 12);
      offset = int'($urandom % 4);
      asynchronous = $urandom % 3 == 0;
      if (asynchronous) begin
        #(period_ns * (0.1 + 0.8 * real'($urandom % 100) / 100.0));
        if (kind != 2) begin
          rst_n = 1'b0;
        end
        if (kind == 2) begin
          axi_rst_n = 1'b0;
        end
        @(edge_done);
      end else begin
        if (kind != 2) begin
          rst_n <= 1'b0;
        end
        if (kind == 2) begin
          axi_rst_n <= 1'b0;
        end
        tick();
      end
      if (kind == 3) begin
        tick(offset);
        axi_rst_n <= 1'b0;
        axi_length = axi_length > core_length - offset ? axi_length : core_length - offset;
        tick(axi_length);
        axi_rst_n <= 1'b1;
        if (core_length > axi_length + offset) begin
          tick(core_length - axi_length - offset);
        end
        rst_n <= 1'b1;
      end else begin
        tick(kind == 1 ? core_length : axi_length);
        rst_n <= 1'b1;
        axi_rst_n <= 1'b1;
      end
      tick();
    endtask

    task test_random();
      logic [31:0] value;
      fill_sets(0, random_sets);
      for (int segment = 0; segment < 14; segment++) begin
        if (segment % 3 == 1) begin
          int way;
          way = int'($urandom % WAYS);
          axi_write(way * 4, repair_value($urandom % 4 != 0, int'($urandom % 4)));
        end
        if (segment % 4 == 2) begin
          axi_write(ADDR_INJECT, inject_value(1'b1, $urandom % 2, $urandom % 2, int'($urandom % 280),
                                              int'($urandom % 280)));
        end
        random_clean = segment % 2 == 0;
        random_on = 1'b1;
        random_traffic();
        tick(40 + int'($urandom % 120));
        if (segment % 5 != 4) begin
          random_reset();
        end
        tick(20 + int'($urandom % 80));
        random_on = 1'b0;
        tick(2);
        void'(evict1(0, 0, 0));
        drain(4000);
        random_fill_next = -1;
        axi_write(ADDR_INJECT, 32'h0);
        for (int address = 0; address < 8'h54; address += 4) begin
          if (register_file::mapped(address)) begin
            axi_read(address, value);
          end
        end
      end
    endtask

    // scan ports in shift
    // a stitched chain carries the random scan data to its output within its
    // length (738 flops at most), so an output that never changes must be the
    // RTL's tie to 0. The functional checks stop here, since the shift leaves
    // a netlist's registers in no defined state
    task test_scan_ports();
      localparam int SHIFT_LIMIT = 1024;
      logic [SCAN_CHAINS-1:0] first_value;
      logic [SCAN_CHAINS-1:0] changed;
      int shifted;
      drain();
      shifting = 1'b1;
      scan_en <= 1'b1;
      shift_clocks = 1'b1;
      repeat (2) @(posedge clk);
      first_value = scan_out;
      changed = '0;
      shifted = 0;
      while (changed != '1 && shifted < SHIFT_LIMIT) begin
        scan_in <= SCAN_CHAINS'($urandom);
        @(posedge clk);
        changed |= scan_out ^ first_value;
        shifted++;
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (!changed[chain] && first_value[chain] !== 1'b0) begin
          fail($sformatf("scan_out[%0d] stays %b through %0d shift cycles, neither 0 nor chain data", chain,
                         first_value[chain], shifted));
        end
      end
      $display("scan ports: %0d of %0d outputs carried scan data in %0d shift cycles, the others stayed 0",
               $countones(changed), SCAN_CHAINS, shifted);
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "latency": begin
          test_latency();
          test_scan_ports();
        end
        "order": test_order();
        "repair": test_repair();
        "ecc": test_ecc();
        "axi": test_axi();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_both": test_reset_both();
        "reset_phase": test_reset_phase();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass
