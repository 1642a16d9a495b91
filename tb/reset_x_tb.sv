// Control outputs after reset, in four states

`timescale 1ns / 1ps

`include "tb/rtr_link_read_check.sv"

module reset_x_tb;

  localparam int PORTS = 5;
  localparam int MIN_RESET_CYCLES = 21;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS-1:0] rx_eop = '0;
  logic [PORTS-1:0][2:0] rx_vc = '0;
  logic [PORTS-1:0][127:0] rx_data = '0;
  logic [PORTS-1:0][7:0] tx_credit = '0;
  logic [PORTS-1:0][7:0] rx_credit;
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_eop;
  logic [PORTS-1:0][2:0] tx_vc;
  logic [PORTS-1:0][127:0] tx_data;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [15:0] scan_out;
  int reset_cycles = MIN_RESET_CYCLES;
  int errors = 0;

  always #0.5555 clk = ~clk;

  fabric_router dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .ll0_rx_valid(rx_valid[0]), .ll0_rx_eop(rx_eop[0]), .ll0_rx_vc(rx_vc[0]), .ll0_rx_data(rx_data[0]),
    .ll0_rx_credit(rx_credit[0]), .ll0_tx_valid(tx_valid[0]), .ll0_tx_eop(tx_eop[0]), .ll0_tx_vc(tx_vc[0]),
    .ll0_tx_data(tx_data[0]), .ll0_tx_credit(tx_credit[0]),
    .ll1_rx_valid(rx_valid[1]), .ll1_rx_eop(rx_eop[1]), .ll1_rx_vc(rx_vc[1]), .ll1_rx_data(rx_data[1]),
    .ll1_rx_credit(rx_credit[1]), .ll1_tx_valid(tx_valid[1]), .ll1_tx_eop(tx_eop[1]), .ll1_tx_vc(tx_vc[1]),
    .ll1_tx_data(tx_data[1]), .ll1_tx_credit(tx_credit[1]),
    .tw_rx_valid(rx_valid[2]), .tw_rx_eop(rx_eop[2]), .tw_rx_vc(rx_vc[2]), .tw_rx_data(rx_data[2]),
    .tw_rx_credit(rx_credit[2]), .tw_tx_valid(tx_valid[2]), .tw_tx_eop(tx_eop[2]), .tw_tx_vc(tx_vc[2]),
    .tw_tx_data(tx_data[2]), .tw_tx_credit(tx_credit[2]),
    .mc0_rx_valid(rx_valid[3]), .mc0_rx_eop(rx_eop[3]), .mc0_rx_vc(rx_vc[3]), .mc0_rx_data(rx_data[3]),
    .mc0_rx_credit(rx_credit[3]), .mc0_tx_valid(tx_valid[3]), .mc0_tx_eop(tx_eop[3]), .mc0_tx_vc(tx_vc[3]),
    .mc0_tx_data(tx_data[3]), .mc0_tx_credit(tx_credit[3]),
    .mc1_rx_valid(rx_valid[4]), .mc1_rx_eop(rx_eop[4]), .mc1_rx_vc(rx_vc[4]), .mc1_rx_data(rx_data[4]),
    .mc1_rx_credit(rx_credit[4]), .mc1_tx_valid(tx_valid[4]), .mc1_tx_eop(tx_eop[4]), .mc1_tx_vc(tx_vc[4]),
    .mc1_tx_data(tx_data[4]), .mc1_tx_credit(tx_credit[4]),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hrdata(hrdata),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp(hresp)
  );

  // Hold the design's assertions off until the first reset has reached every
  // register, because they judge state that is unknown before it
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    if (reset_cycles > 0) $asserton;
  end

  // Check every control output for an unknown bit in one cycle
  task automatic check_controls(input int cycle);
    if ($isunknown({tx_valid, rx_credit, hreadyout, hresp})) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR cycle %0d: control output unknown: tx_valid %b rx_credit %h hreadyout %b hresp %b",
                 cycle, tx_valid, rx_credit, hreadyout, hresp);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("reset_x: rst_n low for %0d cycles from an unknown state", reset_cycles);
    rst_n = (reset_cycles == 0);

    // Hold reset, then watch from the first cycle in which the outputs are defined
    for (int cycle = 0; cycle < reset_cycles + WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      if (cycle + 1 == reset_cycles) rst_n = 1'b1;
      if (cycle >= 3) check_controls(cycle);
    end

    if (errors == 0) begin
      $display("reset_x: no control output unknown in %0d cycles", reset_cycles + WATCH_CYCLES - 3);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL reset_x: %0d cycles with an unknown control output", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
