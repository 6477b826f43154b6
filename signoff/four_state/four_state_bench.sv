// Control outputs of the engine after reset, with every register starting unknown
`timescale 1ns/1ps
module four_state_bench;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic hresetn;
  logic trst_n;
  string skip;

  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic jtag_tdo;
  logic [31:0] scan_out;

  // HWDATA is left unknown, as AHB-Lite defines it only in a write's data phase. A zero there would load
  // IRQ_ENABLE with a known value on its clock gate's unknown first edges, and so hide a missing hresetn.
  logic [31:0] ahb_hwdata = 'x;

  // tck stays stopped until after trst_n has risen
  bce_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b0),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b0),
    .m_axi_bid(4'd0),
    .m_axi_bresp(2'd0),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_rid(4'd0),
    .m_axi_rdata(128'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hready(1'b1),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .tck(tck),
    .trst_n(trst_n),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .scan_in(32'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .scan_mode(1'b0)
  );

  always #0.4545 clk = !clk;
  always #1.25 hclk = !hclk;

  // Control outputs
  logic [10:0] control;
  assign control = {m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready, ahb_hreadyout,
                    ahb_hresp, irq, jtag_tdo, |scan_out, ^scan_out};
  string names [11] = '{"m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
                        "ahb_hreadyout", "ahb_hresp", "irq", "jtag_tdo", "scan_out", "scan_out"};

  // Outputs that must be low while their reset is low
  logic [4:0] axi_handshake;
  assign axi_handshake = {m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready};

  logic checking = 1'b0;
  int unknown = 0;
  int wrong = 0;
  int samples = 0;
  logic [10:0] reported = '0;

  task automatic report_wrong(string message);
    wrong++;
    if (wrong <= 8)
      $display("%s at %0t ps", message, $time);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          unknown++;
          if (!reported[bit_index]) begin
            reported[bit_index] = 1'b1;
            $display("unknown %s at %0t ps (rst_n %b, hresetn %b, trst_n %b)", names[10 - bit_index], $time, rst_n,
                     hresetn, trst_n);
          end
        end
      end
      if (rst_n === 1'b0 && axi_handshake !== 5'b0)
        report_wrong($sformatf("AXI valid and ready %b while rst_n is low", axi_handshake));
      if (hresetn === 1'b0 && irq !== 1'b0)
        report_wrong($sformatf("irq %b while hresetn is low", irq));
      if (trst_n === 1'b0 && jtag_tdo !== 1'b0)
        report_wrong($sformatf("jtag_tdo %b while trst_n is low", jtag_tdo));
      if (scan_out !== 32'h0)
        report_wrong($sformatf("scan_out %h outside scan mode", scan_out));
    end
  end

  // +skip=NAME leaves that reset high from the start, so the registers behind it stay unknown and the run must fail
  initial begin
    if (!$value$plusargs("skip=%s", skip))
      skip = "";
    #0.001;
    rst_n = skip == "rst_n";
    hresetn = skip == "hresetn";
    trst_n = skip == "trst_n";

    // Checked once the resets have reached the registers: a few clk and hclk edges
    #10;
    checking = 1'b1;

    // rst_n held 121 clk cycles and hresetn 44 hclk cycles, above their minimum lengths; trst_n kept low
    #100;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #120;

    // TAP out of reset, still without tck
    trst_n = 1'b1;
    #100;

    // tck started, with TMS high
    repeat (20) begin
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
    checking = 1'b0;

    if (unknown == 0 && wrong == 0 && samples > 0) begin
      $display("FOUR STATE PASS: %0d samples of %0d control outputs", samples, 11);
    end else begin
      $display("FOUR STATE FAIL: %0d unknown and %0d wrong values in %0d samples", unknown, wrong, samples);
    end
    $finish;
  end

endmodule
