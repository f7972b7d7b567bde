`timescale 1ns/1ps

// REGION MONITOR
// The clock and enable pins of one region's SRAMs are judged at the falling edge of link_clk, after all
// rising edges of the region clock have been counted.
module idle_region_monitor #(
  parameter string NAME        = "",
  parameter int    MACROS      = 1,
  parameter int    STOP_CYCLES = 0,
  parameter int    WAKE_PULSES = 0
) (
  input wire              link_clk,
  input wire              running,       // all reset pins high
  input wire              idle,          // nothing held or unacknowledged
  input longint           quiet,         // link cycles since the last activity
  input wire [MACROS-1:0] macro_clock,
  input wire [MACROS-1:0] macro_enable,
  input wire              late_enable    // enables that must be 0 once the region is past its bound
);

  longint pulses[MACROS];
  longint counted[MACROS];
  bit     sampled_enable[MACROS];        // enables at the latest rising clock edge
  int     run[MACROS];                   // pulses since the clock last stopped
  bit     restarted[MACROS];

  longint worst_stop = -1;
  int     fewest_wake = -1;
  int     wakes = 0;
  int     stretches = 0;
  int     late_pulses = 0;
  int     enabled_stopped = 0;
  bit     past_bound = 1'b0;

  for (genvar m = 0; m < MACROS; m++) begin : g_pin
    initial pulses[m] = 0;

    always @(posedge macro_clock[m]) begin
      pulses[m] = pulses[m] + 1;
      sampled_enable[m] = macro_enable[m];
    end
  end

  always @(negedge link_clk) begin
    if (!running) begin
      for (int m = 0; m < MACROS; m++) begin
        counted[m] = pulses[m];
        run[m] = 0;
        restarted[m] = 1'b0;
      end
      past_bound = 1'b0;
    end else begin
      if (idle && quiet > STOP_CYCLES) begin
        if (!past_bound)
          stretches++;
        past_bound = 1'b1;
        if (late_enable)
          enabled_stopped++;
      end else begin
        past_bound = 1'b0;
      end

      for (int m = 0; m < MACROS; m++) begin
        if (pulses[m] != counted[m]) begin
          counted[m] = pulses[m];
          if (sampled_enable[m] && restarted[m]) begin
            wakes++;
            if (fewest_wake < 0 || run[m] < fewest_wake)
              fewest_wake = run[m];
            restarted[m] = 1'b0;
          end
          run[m]++;
          if (idle && quiet > worst_stop)
            worst_stop = quiet;
          if (idle && quiet > STOP_CYCLES) begin
            if (late_pulses == 0)
              $display("IDLE %s first late pulse at %0.1f ns, %0d link cycles after the last activity", NAME,
                       $realtime, quiet);
            late_pulses++;
          end
        end else begin
          if (run[m] > 0)
            restarted[m] = 1'b1;
          run[m] = 0;
          if (macro_enable[m])
            enabled_stopped++;
        end
      end
    end
  end

  final
    $display("IDLE %s stop %0d bound %0d late %0d stretches %0d wake %0d least %0d wakes %0d enabled_stopped %0d",
             NAME, worst_stop, STOP_CYCLES, late_pulses, stretches, fewest_wake, WAKE_PULSES, wakes,
             enabled_stopped);
endmodule


module idle_regions_top;

  castle_elp_tb bench ();

  // STATED NUMBERS
  // Castle-ELP interface specification, Clocks and modes, Idle regions
  localparam int INGRESS_STOP_CYCLES = 40;
  localparam int BUILD_STOP_CYCLES   = 20;
  localparam int REVERSE_STOP_CYCLES = 26;
  localparam int INGRESS_WAKE_PULSES = 2;
  localparam int BUILD_WAKE_PULSES   = 2;
  localparam int REVERSE_WAKE_PULSES = 1;

  // LAST ACTIVITY
  // Counted in link cycles. Video words and idle or video containers are not activity.
  longint link_cycle = 0;
  longint activity_cycle = 0;
  int     word_index = -1;
  bit     ethernet_word0 = 1'b0;
  bit     link_running = 1'b0;

  wire any_reset = !bench.link_rst_n || !bench.mac_rst_n || !bench.rev_rst_n;

  always @(posedge bench.link_clk) begin
    link_cycle++;
    if (any_reset)
      activity_cycle = link_cycle;
    if (!bench.link_rst_n) begin
      word_index = -1;
    end else if (bench.phy_tx_start === 1'b1) begin
      word_index = 0;
      ethernet_word0 = bench.phy_tx_data[63:60] == 4'd1;
    end else if (word_index >= 0) begin
      word_index++;
      if (word_index == 15) begin
        if (ethernet_word0)
          activity_cycle = link_cycle;
        word_index = -1;
      end
    end
  end

  always @(posedge bench.mac_clk)
    if (any_reset || bench.mac_rx_tvalid !== 1'b0 || bench.mac_tx_tvalid !== 1'b0)
      activity_cycle = link_cycle;

  always @(posedge bench.rev_clk)
    if (any_reset || bench.rc_valid !== 1'b0)
      activity_cycle = link_cycle;

  always @(negedge bench.link_clk)
    link_running = !any_reset && link_cycle > 0;

  longint quiet;
  assign quiet = link_cycle - activity_cycle;

  // Unacked 0 and free pages 64 as in status word 4, no downstream container held for reorder and no word
  // in the egress FIFO or the hold register of mac_tx. A delivered frame waits there for about ten link
  // cycles before mac_tx_tvalid rises, and the reverse region may run on in that time.
  wire idle = bench.dut.unacked == 7'd0 && bench.dut.stat_free_pages == 7'd64 &&
              bench.dut.u_reverse.u_reverse_path.valid_count == 7'd0 &&
              bench.dut.u_reverse.u_egress_fifo.wr_gray == bench.dut.u_reverse.u_egress_fifo.rd_gray &&
              !bench.dut.u_reverse.u_mac_tx.hold_valid;

  // INGRESS
  wire [3:0] ingress_clock = {bench.dut.u_ingress.g_buffer[3].u_sram.u_macro.B_CLK,
                              bench.dut.u_ingress.g_buffer[2].u_sram.u_macro.B_CLK,
                              bench.dut.u_ingress.g_buffer[1].u_sram.u_macro.B_CLK,
                              bench.dut.u_ingress.g_buffer[0].u_sram.u_macro.B_CLK};
  wire [3:0] ingress_enable = {bench.dut.u_ingress.g_buffer[3].u_sram.u_macro.B_MEN |
                               bench.dut.u_ingress.g_buffer[3].u_sram.u_macro.B_REN,
                               bench.dut.u_ingress.g_buffer[2].u_sram.u_macro.B_MEN |
                               bench.dut.u_ingress.g_buffer[2].u_sram.u_macro.B_REN,
                               bench.dut.u_ingress.g_buffer[1].u_sram.u_macro.B_MEN |
                               bench.dut.u_ingress.g_buffer[1].u_sram.u_macro.B_REN,
                               bench.dut.u_ingress.g_buffer[0].u_sram.u_macro.B_MEN |
                               bench.dut.u_ingress.g_buffer[0].u_sram.u_macro.B_REN};
  wire mac_port_enable = bench.dut.u_ingress.g_buffer[0].u_sram.u_macro.A_MEN |
                         bench.dut.u_ingress.g_buffer[0].u_sram.u_macro.A_WEN |
                         bench.dut.u_ingress.g_buffer[1].u_sram.u_macro.A_MEN |
                         bench.dut.u_ingress.g_buffer[1].u_sram.u_macro.A_WEN |
                         bench.dut.u_ingress.g_buffer[2].u_sram.u_macro.A_MEN |
                         bench.dut.u_ingress.g_buffer[2].u_sram.u_macro.A_WEN |
                         bench.dut.u_ingress.g_buffer[3].u_sram.u_macro.A_MEN |
                         bench.dut.u_ingress.g_buffer[3].u_sram.u_macro.A_WEN;

  idle_region_monitor #(
    .NAME        ("ingress"),
    .MACROS      (4),
    .STOP_CYCLES (INGRESS_STOP_CYCLES),
    .WAKE_PULSES (INGRESS_WAKE_PULSES)
  ) u_ingress (
    .link_clk     (bench.link_clk),
    .running      (link_running),
    .idle         (idle),
    .quiet        (quiet),
    .macro_clock  (ingress_clock),
    .macro_enable (ingress_enable),
    .late_enable  (mac_port_enable)
  );

  // BUILD
  wire [3:0] build_clock = {bench.dut.u_transmit.u_replay.g_macro[3].u_sram.u_macro.A_CLK,
                            bench.dut.u_transmit.u_replay.g_macro[2].u_sram.u_macro.A_CLK,
                            bench.dut.u_transmit.u_replay.g_macro[1].u_sram.u_macro.A_CLK,
                            bench.dut.u_transmit.u_replay.g_macro[0].u_sram.u_macro.A_CLK};
  wire [3:0] build_enable = {bench.dut.u_transmit.u_replay.g_macro[3].u_sram.u_macro.A_MEN |
                             bench.dut.u_transmit.u_replay.g_macro[3].u_sram.u_macro.A_WEN |
                             bench.dut.u_transmit.u_replay.g_macro[3].u_sram.u_macro.A_REN,
                             bench.dut.u_transmit.u_replay.g_macro[2].u_sram.u_macro.A_MEN |
                             bench.dut.u_transmit.u_replay.g_macro[2].u_sram.u_macro.A_WEN |
                             bench.dut.u_transmit.u_replay.g_macro[2].u_sram.u_macro.A_REN,
                             bench.dut.u_transmit.u_replay.g_macro[1].u_sram.u_macro.A_MEN |
                             bench.dut.u_transmit.u_replay.g_macro[1].u_sram.u_macro.A_WEN |
                             bench.dut.u_transmit.u_replay.g_macro[1].u_sram.u_macro.A_REN,
                             bench.dut.u_transmit.u_replay.g_macro[0].u_sram.u_macro.A_MEN |
                             bench.dut.u_transmit.u_replay.g_macro[0].u_sram.u_macro.A_WEN |
                             bench.dut.u_transmit.u_replay.g_macro[0].u_sram.u_macro.A_REN};

  idle_region_monitor #(
    .NAME        ("build"),
    .MACROS      (4),
    .STOP_CYCLES (BUILD_STOP_CYCLES),
    .WAKE_PULSES (BUILD_WAKE_PULSES)
  ) u_build (
    .link_clk     (bench.link_clk),
    .running      (link_running),
    .idle         (idle),
    .quiet        (quiet),
    .macro_clock  (build_clock),
    .macro_enable (build_enable),
    .late_enable  (1'b0)
  );

  // REVERSE
  wire reverse_clock = bench.dut.u_reverse.u_reverse_path.u_reorder_sram.u_macro.A_CLK;
  wire reverse_enable = bench.dut.u_reverse.u_reverse_path.u_reorder_sram.u_macro.A_MEN |
                        bench.dut.u_reverse.u_reverse_path.u_reorder_sram.u_macro.A_WEN |
                        bench.dut.u_reverse.u_reverse_path.u_reorder_sram.u_macro.A_REN;

  idle_region_monitor #(
    .NAME        ("reverse"),
    .MACROS      (1),
    .STOP_CYCLES (REVERSE_STOP_CYCLES),
    .WAKE_PULSES (REVERSE_WAKE_PULSES)
  ) u_reverse (
    .link_clk     (bench.link_clk),
    .running      (link_running),
    .idle         (idle),
    .quiet        (quiet),
    .macro_clock  (reverse_clock),
    .macro_enable (reverse_enable),
    .late_enable  (1'b0)
  );

endmodule
