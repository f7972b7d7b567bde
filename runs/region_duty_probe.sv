`timescale 1ns/1ps

// Link clock edges of each region while link_rst_n is high, printed at the end of a bench run
module region_duty_top;

  castle_elp_tb bench ();

  longint edges_aon = 0;
  longint edges_ingress = 0;
  longint edges_build = 0;
  longint edges_sched = 0;
  longint edges_reverse = 0;

  always @(posedge bench.dut.u_clock_reset.clk_aon) if (bench.link_rst_n === 1'b1) edges_aon++;
  always @(posedge bench.dut.u_clock_reset.clk_ingress) if (bench.link_rst_n === 1'b1) edges_ingress++;
  always @(posedge bench.dut.u_clock_reset.clk_build) if (bench.link_rst_n === 1'b1) edges_build++;
  always @(posedge bench.dut.u_clock_reset.clk_sched) if (bench.link_rst_n === 1'b1) edges_sched++;
  always @(posedge bench.dut.u_clock_reset.clk_reverse) if (bench.link_rst_n === 1'b1) edges_reverse++;

  final
    $display("REGION EDGES always-on %0d ingress %0d build %0d sched %0d reverse %0d", edges_aon,
             edges_ingress, edges_build, edges_sched, edges_reverse);

endmodule
