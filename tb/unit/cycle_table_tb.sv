// Unit testbench of bce_cycle_table: register requests, run reads and BIST accesses against a reference array.

module cycle_table_tb;

  localparam int CYCLES = 40000;
  localparam real PERIOD_NS = 0.909;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic table_request = 1'b0;
  logic table_write = 1'b0;
  logic [6:0] table_index = '0;
  logic [63:0] table_wdata = '0;
  logic table_ack;
  logic [63:0] table_rdata;
  logic run_read = 1'b0;
  logic [6:0] run_index = '0;
  logic run_valid;
  logic [63:0] run_word;
  logic bist_select = 1'b0;
  logic bist_ce = 1'b0;
  logic bist_we = 1'b0;
  logic [6:0] bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic bist_compare = 1'b0;
  logic [63:0] bist_expect = '0;
  logic [63:0] expect_next = '0;
  logic bist_mismatch;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  bce_cycle_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .run_read(run_read),
    .run_index(run_index),
    .run_valid(run_valid),
    .run_word(run_word),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch)
  );

  logic [63:0] reference [128];
  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endtask

  // Expected outputs by cycle
  bit run_due [int];
  logic [63:0] run_data [int];
  bit ack_due [int];
  bit ack_read [int];
  logic [63:0] ack_data [int];
  bit compare_due [int];
  bit compare_mismatch [int];

  // Register side, as the crossing drives it
  bit request_active;
  bit request_issued;
  bit request_drop;
  bit request_previous;
  int request_start;
  int request_waits;
  int requests_done;
  int run_reads;
  int bist_cycles;
  int tie_waits;

  // Phases: fill, traffic, BIST windows
  int bist_left;
  int fill_index;

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // Outputs of this cycle
      if (run_valid !== run_due.exists(cycle))
        fail($sformatf("run_valid %b", run_valid));
      else if (run_valid && run_word !== run_data[cycle])
        fail($sformatf("run word %h, expected %h", run_word, run_data[cycle]));
      if (table_ack !== ack_due.exists(cycle))
        fail($sformatf("table_ack %b", table_ack));
      else if (table_ack && ack_read[cycle] && table_rdata !== ack_data[cycle])
        fail($sformatf("table read %h, expected %h", table_rdata, ack_data[cycle]));
      if (bist_mismatch !== (compare_due.exists(cycle) && compare_mismatch[cycle]))
        fail($sformatf("bist_mismatch %b", bist_mismatch));

      // The crossing lowers its request in the cycle after the acknowledge
      request_previous = table_request;
      if (request_drop) begin
        table_request <= 1'b0;
        request_active = 1'b0;
        request_drop = 1'b0;
      end
      if (table_ack && request_active)
        request_drop = 1'b1;

      // Inputs of this cycle
      run_read <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_compare <= 1'b0;

      // The expected word follows its compare flag by a cycle, and is random when no compare is due
      bist_expect <= expect_next;
      expect_next = random_word();

      if (fill_index < 128) begin
        if (!request_active && !request_previous) begin
          table_request <= 1'b1;
          table_write <= 1'b1;
          table_index <= 7'(fill_index);
          table_wdata <= random_word();
          request_active = 1'b1;
          request_issued = 1'b0;
          request_start = cycle;
          fill_index++;
        end
      end else if (bist_left != 0) begin
        bist_left--;
        bist_cycles++;
        bist_select <= bist_left != 0;
        if (bist_left != 0 && $urandom_range(1, 0) == 1) begin
          logic [6:0] address;
          address = 7'($urandom());
          bist_ce <= 1'b1;
          bist_addr <= address;
          if ($urandom_range(1, 0) == 1) begin
            logic [63:0] data;
            data = random_word();
            bist_we <= 1'b1;
            bist_wdata <= data;
            reference[address] = data;
          end else begin
            bit wrong;
            wrong = $urandom_range(3, 0) == 0;
            bist_compare <= 1'b1;
            expect_next = wrong ? ~reference[address] : reference[address];
            compare_due[cycle + 3] = 1'b1;
            compare_mismatch[cycle + 3] = wrong;
          end
        end
      end else begin
        if ($urandom_range(199, 0) == 0) begin
          bist_left = 20 + $urandom_range(150, 0);
          bist_select <= 1'b1;
        end else if ($urandom_range(5, 0) == 0) begin
          run_read <= 1'b1;
          run_index <= 7'($urandom());
        end
        if (!request_active && !request_previous && $urandom_range(4, 0) == 0) begin
          table_request <= 1'b1;
          table_write <= $urandom_range(1, 0) == 1;
          table_index <= 7'($urandom());
          table_wdata <= random_word();
          request_active = 1'b1;
          request_issued = 1'b0;
          request_start = cycle;
        end
      end
    end
  end

  // Expected effect of this cycle's inputs, taken after they settle
  always @(posedge clk) begin
    if (rst_n) begin
      if (run_read) begin
        run_due[cycle + 2] = 1'b1;
        run_data[cycle + 2] = reference[run_index];
        run_reads++;
      end

      if (table_request && request_active && !request_issued && !run_read && !bist_select) begin
        request_issued = 1'b1;
        request_waits += cycle - request_start;
        requests_done++;
        if (table_write) begin
          reference[table_index] = table_wdata;
          ack_due[cycle + 1] = 1'b1;
          ack_read[cycle + 1] = 1'b0;
        end else begin
          ack_due[cycle + 2] = 1'b1;
          ack_read[cycle + 2] = 1'b1;
          ack_data[cycle + 2] = reference[table_index];
        end
      end else if (table_request && request_active && !request_issued && run_read) begin
        tie_waits++;
      end
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(negedge clk);
    $display("%0d requests (%0d waited on a run read), %0d run reads, %0d BIST cycles, mean wait %0d cycles",
             requests_done, tie_waits, run_reads, bist_cycles, (requests_done != 0) ? request_waits / requests_done : 0);
    if (requests_done < 1000 || run_reads < 1000 || tie_waits == 0 || bist_cycles == 0)
      fail("too little traffic");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
