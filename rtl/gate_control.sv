// Gate control list and frame admission of the traffic classes.
module gate_control #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                     clk_aon,
  input  logic                     link_rst_n,
  input  logic [1:0]               cfg_ctrl,
  input  logic [5:0]               cfg_gcl_length,
  input  logic [31:0]              cfg_base_time,
  input  logic [1023:0]            cfg_gcl,
  input  logic                     cfg_gate_update,
  input  logic [NUM_CLASSES-1:0]   head_valid,
  input  logic [NUM_CLASSES-1:0]   head_stable,
  input  logic [4*NUM_CLASSES-1:0] head_n,
  input  logic [6:0]               unacked,
  input  logic                     commit_valid,
  input  logic [2:0]               commit_class,
  output logic [NUM_CLASSES-1:0]   eligible,
  output logic                     eth_candidate,
  output logic [NUM_CLASSES-1:0]   drop_request,
  output logic [31:0]              time_now
);

  localparam int          NC         = NUM_CLASSES;
  localparam int          CLASS_BITS = $clog2(NC);
  localparam logic [10:0] WINDOW_CAP = 11'd1024;

  // Admission time of a frame of n containers: (n + r(n)) x 16 + 32 cycles, r(n) = (5n + 10) >> 1.
  function automatic logic [10:0] admission_need(input logic [3:0] n);
    logic [6:0] replays;
    replays = 7'((({3'd0, n} * 7'd5) + 7'd10) >> 1);
    return (({7'd0, n} + {4'd0, replays}) << 4) + 11'd32;
  endfunction

  // Entry that follows the given one in the list in force.
  function automatic logic [4:0] following(input logic [4:0] index, input logic [5:0] length);
    logic [5:0] next;
    next = {1'b0, index} + 6'd1;
    return (next >= length) ? 5'd0 : next[4:0];
  endfunction

  logic                  gate_enable;
  logic                  eth_enable;
  logic [5:0]            length_used;
  logic [6:0]            pass_steps;

  // TIME AND CURSOR
  logic [31:0]           time_count;
  logic [31:0]           time_next;
  logic                  base_match;
  logic                  running;
  logic [4:0]            cursor;
  logic [23:0]           remaining;
  logic [NC-1:0]         gate_open;

  // LIST READ PORT
  logic                  read_entry;
  logic                  read_start;
  logic                  read_reload;
  logic                  read_lookahead;
  logic                  read_longest;
  logic [4:0]            read_index;
  logic [31:0]           read_word;
  logic [23:0]           read_duration;
  logic                  exec_entry;
  logic                  exec_start;
  logic                  exec_reload;
  logic                  exec_lookahead;
  logic                  exec_longest;
  logic [4:0]            entry_index;
  logic [NC-1:0]         entry_gates;
  logic [23:0]           entry_duration;
  logic [10:0]           entry_cap;

  // PORT USE
  logic                  start_exec;
  logic                  step_exec;
  logic                  reload_exec;
  logic                  lookahead_exec;
  logic                  longest_exec;
  logic                  entry_busy;
  logic                  start_next;
  logic                  last_next;
  logic                  reload_next;
  logic                  reload_pending;
  logic                  walk_restart;
  logic                  longest_restart;

  // LOOKAHEAD WALK
  logic                  lookahead_restart;
  logic [4:0]            restart_index;
  logic                  lookahead_active;
  logic                  lookahead_active_next;
  logic [4:0]            lookahead_steps;
  logic                  lookahead_last;
  logic [NC-1:0]         extending;
  logic [NC-1:0]         extending_next;
  logic [10:0]           beyond [NC];
  logic [4:0]            lookahead_read_index;
  logic [4:0]            lookahead_reads;
  logic [4:0]            lookahead_base_index;
  logic [4:0]            lookahead_base_reads;
  logic                  lookahead_sched;

  // LONGEST WINDOW WALK
  logic                  longest_active;
  logic [6:0]            longest_steps;
  logic                  longest_valid;
  logic                  longest_ending;
  logic [10:0]           run_length [NC];
  logic [10:0]           longest [NC];
  logic [NC-1:0]         closed_seen;             // class met a closed entry in the walk
  logic [4:0]            longest_read_index;
  logic [6:0]            longest_reads;
  logic [4:0]            longest_base_index;
  logic [6:0]            longest_base_reads;
  logic                  longest_sched;

  // ADMISSION
  logic [10:0]           remaining_cap;
  logic [6:0]            room;
  logic [NC-1:0]         fit;
  logic [NC-1:0]         drop_cond;
  logic [NC-1:0]         eligible_next;

  assign gate_enable = cfg_ctrl[0];
  assign eth_enable  = cfg_ctrl[1];

  always_comb begin
    if (cfg_gcl_length == 6'd0) begin
      length_used = 6'd1;
    end else if (cfg_gcl_length > 6'd32) begin
      length_used = 6'd32;
    end else begin
      length_used = cfg_gcl_length;
    end
  end

  assign pass_steps = {length_used, 1'b0};

  // TIME COUNTER
  assign time_next = time_count + 32'd1;
  assign time_now  = time_count;

  // The BASE_TIME compare is registered, because the 32-bit increment already fills most of the cycle.
  always_ff @(posedge clk_aon or negedge link_rst_n) begin
    if (!link_rst_n) begin
      time_count <= 32'd0;
      base_match <= 1'b0;
    end else begin
      time_count <= time_next;
      base_match <= time_count == cfg_base_time;
    end
  end

  // LIST READ PORT
  // One index serves the cursor, the lookahead walk and the longest-window walk, in that order. The entry
  // is registered after the 32:1 mux and used in the following cycle, and a read is issued two cycles
  // ahead of its use. Durations under 64 cycles are read as 64 to keep a walk step inside one entry.
  assign read_word     = cfg_gcl[32*read_index +: 32];
  assign read_duration = (read_word[31:14] == 18'd0) ? 24'd64 : read_word[31:8];

  always_ff @(posedge clk_aon or negedge link_rst_n) begin
    if (!link_rst_n) begin
      exec_entry     <= 1'b0;
      exec_start     <= 1'b0;
      exec_reload    <= 1'b0;
      exec_lookahead <= 1'b0;
      exec_longest   <= 1'b0;
      entry_index    <= 5'd0;
      entry_gates    <= '0;
      entry_duration <= 24'd64;
      entry_cap      <= 11'd64;
    end else begin
      exec_entry     <= read_entry;
      exec_start     <= read_start;
      exec_reload    <= read_reload;
      exec_lookahead <= read_lookahead & !lookahead_restart;
      exec_longest   <= read_longest & !longest_restart;
      entry_index    <= read_index;
      entry_gates    <= read_word[NC-1:0];
      entry_duration <= read_duration;
      entry_cap      <= (read_duration[23:10] != 14'd0) ? WINDOW_CAP : {1'b0, read_duration[9:0]};
    end
  end

  // PORT USE
  assign start_exec     = exec_entry & exec_start & gate_enable & !running;
  assign step_exec      = exec_entry & !exec_start & running & gate_enable;
  assign reload_exec    = exec_reload & running & gate_enable;
  assign lookahead_exec = exec_lookahead & lookahead_active;
  assign longest_exec   = exec_longest & longest_active;

  assign entry_busy  = read_entry | exec_entry;
  assign start_next  = gate_enable & !running & !entry_busy & base_match;
  assign last_next   = gate_enable & running & !entry_busy & (remaining == 24'd3);
  assign reload_next = reload_pending & gate_enable & running & !entry_busy & !last_next;

  assign lookahead_restart    = start_exec | step_exec | reload_exec;
  assign restart_index        = (start_exec | step_exec) ? entry_index : cursor;
  assign lookahead_base_index = lookahead_restart ? following(restart_index, length_used) : lookahead_read_index;
  assign lookahead_base_reads = lookahead_restart ? 5'(length_used - 6'd1) : lookahead_reads;
  assign lookahead_sched      = (lookahead_base_reads != 5'd0) & !start_next & !last_next & !reload_next;

  assign longest_restart    = cfg_gate_update | walk_restart;
  assign longest_base_index = longest_restart ? 5'd0 : longest_read_index;
  assign longest_base_reads = longest_restart ? pass_steps : longest_reads;
  assign longest_sched      = (longest_base_reads != 7'd0) & !start_next & !last_next & !reload_next
                            & !lookahead_sched;

  always_ff @(posedge clk_aon or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_entry     <= 1'b0;
      read_start     <= 1'b0;
      read_reload    <= 1'b0;
      read_lookahead <= 1'b0;
      read_longest   <= 1'b0;
      read_index     <= 5'd0;
      reload_pending <= 1'b0;
      walk_restart   <= 1'b1;
    end else begin
      read_entry     <= start_next | last_next;
      read_start     <= start_next;
      read_reload    <= reload_next;
      read_lookahead <= lookahead_sched;
      read_longest   <= longest_sched;
      walk_restart   <= 1'b0;

      if (start_next) begin
        read_index <= 5'd0;
      end else if (last_next) begin
        read_index <= following(cursor, length_used);
      end else if (reload_next) begin
        read_index <= cursor;
      end else if (lookahead_sched) begin
        read_index <= lookahead_base_index;
      end else begin
        read_index <= longest_base_index;
      end

      reload_pending <= cfg_gate_update | (reload_pending & gate_enable & running & !reload_next & !last_next);
    end
  end

  // CURSOR
  // The list starts four cycles after the time counter equals BASE_TIME. The first four cycles of entry 0
  // therefore read closed, which errs on the safe side.
  always_ff @(posedge clk_aon or negedge link_rst_n) begin
    if (!link_rst_n) begin
      running   <= 1'b0;
      cursor    <= 5'd0;
      remaining <= 24'd0;
      gate_open <= '0;
    end else if (!gate_enable) begin
      running <= 1'b0;
    end else if (start_exec) begin
      running   <= 1'b1;
      cursor    <= entry_index;
      remaining <= entry_duration - 24'd4;
      gate_open <= entry_gates;
    end else if (step_exec) begin
      cursor    <= entry_index;
      remaining <= entry_duration;
      gate_open <= entry_gates;
    end else if (running) begin
      remaining <= remaining - 24'd1;
      if (reload_exec) begin
        gate_open <= entry_gates;
      end
    end
  end

  // LOOKAHEAD WALK
  // beyond[c] sums the entries after the running one while gate c stays open, capped at 1024 cycles. It is
  // rebuilt from zero at each entry change, and the time to close reads low during the walk, not high.
  assign lookahead_last = lookahead_steps == 5'd1;

  for (genvar c = 0; c < NC; c++) begin : g_lookahead
    logic [11:0] sum;

    assign sum = {1'b0, beyond[c]} + {1'b0, entry_cap};

    always_comb begin
      if (lookahead_restart) begin
        extending_next[c] = entry_gates[c] & (length_used != 6'd1);
      end else if (lookahead_exec && extending[c]) begin
        extending_next[c] = entry_gates[c] & (sum < {1'b0, WINDOW_CAP}) & !lookahead_last;
      end else begin
        extending_next[c] = extending[c];
      end
    end

    always_ff @(posedge clk_aon or negedge link_rst_n) begin
      if (!link_rst_n) begin
        beyond[c] <= 11'd0;
      end else if (lookahead_restart) begin
        beyond[c] <= (entry_gates[c] && length_used == 6'd1) ? WINDOW_CAP : 11'd0;
      end else if (lookahead_exec && extending[c] && entry_gates[c]) begin
        if (sum >= {1'b0, WINDOW_CAP} || lookahead_last) begin
          beyond[c] <= WINDOW_CAP;
        end else begin
          beyond[c] <= sum[10:0];
        end
      end
    end
  end

  always_comb begin
    if (lookahead_restart) begin
      lookahead_active_next = length_used != 6'd1;
    end else if (lookahead_exec) begin
      lookahead_active_next = !lookahead_last & (|extending_next);
    end else begin
      lookahead_active_next = lookahead_active;
    end
  end

  always_ff @(posedge clk_aon or negedge link_rst_n) begin
    if (!link_rst_n) begin
      lookahead_active     <= 1'b0;
      lookahead_steps      <= 5'd0;
      lookahead_read_index <= 5'd0;
      lookahead_reads      <= 5'd0;
      extending            <= '0;
    end else begin
      extending            <= extending_next;
      lookahead_active     <= lookahead_active_next;
      lookahead_read_index <= lookahead_sched ? following(lookahead_base_index, length_used) : lookahead_base_index;

      if (lookahead_restart) begin
        lookahead_steps <= 5'(length_used - 6'd1);
      end else if (lookahead_exec) begin
        lookahead_steps <= lookahead_steps - 5'd1;
      end

      if (!lookahead_restart && !lookahead_active_next) begin
        lookahead_reads <= 5'd0;
      end else begin
        lookahead_reads <= lookahead_base_reads - {4'd0, lookahead_sched};
      end
    end
  end

  // LONGEST WINDOW WALK
  // Two passes over the list find runs that wrap past its end. The walk restarts on each list write. The
  // maximum is taken one cycle behind the run, and the result is valid one cycle after the last step. A class
  // that meets no closed entry has no window limit, and its head is never dropped by this test.
  for (genvar c = 0; c < NC; c++) begin : g_longest
    logic [11:0] sum;
    logic [10:0] run_new;

    assign sum     = {1'b0, run_length[c]} + {1'b0, entry_cap};
    assign run_new = !entry_gates[c] ? 11'd0
                   : (sum >= {1'b0, WINDOW_CAP}) ? WINDOW_CAP
                   : sum[10:0];

    always_ff @(posedge clk_aon or negedge link_rst_n) begin
      if (!link_rst_n) begin
        run_length[c]  <= 11'd0;
        longest[c]     <= 11'd0;
        closed_seen[c] <= 1'b0;
      end else if (longest_restart) begin
        run_length[c]  <= 11'd0;
        longest[c]     <= 11'd0;
        closed_seen[c] <= 1'b0;
      end else begin
        if (longest_exec) begin
          run_length[c] <= run_new;
        end
        if (longest_exec && !entry_gates[c]) begin
          closed_seen[c] <= 1'b1;
        end
        if (run_length[c] > longest[c]) begin
          longest[c] <= run_length[c];
        end
      end
    end
  end

  always_ff @(posedge clk_aon or negedge link_rst_n) begin
    if (!link_rst_n) begin
      longest_active     <= 1'b0;
      longest_steps      <= 7'd0;
      longest_valid      <= 1'b0;
      longest_ending     <= 1'b0;
      longest_read_index <= 5'd0;
      longest_reads      <= 7'd0;
    end else begin
      longest_read_index <= longest_sched ? following(longest_base_index, length_used) : longest_base_index;
      longest_reads      <= longest_base_reads - {6'd0, longest_sched};

      if (longest_restart) begin
        longest_active <= 1'b1;
        longest_steps  <= pass_steps;
        longest_valid  <= 1'b0;
        longest_ending <= 1'b0;
      end else begin
        longest_ending <= longest_exec & (longest_steps == 7'd1);
        if (longest_ending) begin
          longest_valid <= 1'b1;
        end
        if (longest_exec) begin
          longest_steps <= longest_steps - 7'd1;
          if (longest_steps == 7'd1) begin
            longest_active <= 1'b0;
          end
        end
      end
    end
  end

  // ADMISSION
  // The need is raised by 2 cycles because the fit flag and the eligibility register each lag one. A head
  // is judged only after it has been stable for two cycles, which keeps both registers on one frame.
  assign remaining_cap = (remaining[23:10] != 14'd0) ? WINDOW_CAP : {1'b0, remaining[9:0]};

  for (genvar c = 0; c < NC; c++) begin : g_admission
    logic [3:0]  containers;
    logic [10:0] need;
    logic [11:0] ttc;
    logic        fit_next;

    assign containers = head_n[4*c +: 4];
    assign need       = admission_need(containers);
    assign ttc        = {1'b0, remaining_cap} + {1'b0, beyond[c]};
    assign fit_next   = !gate_enable | (running & gate_open[c] & ({1'b0, need} + 12'd2 <= ttc));

    assign drop_cond[c] = gate_enable & longest_valid & closed_seen[c] & head_valid[c] & head_stable[c]
                        & ({1'b0, need} + 12'd48 > {1'b0, longest[c]});

    assign eligible_next[c] = eth_enable & head_valid[c] & head_stable[c] & fit[c]
                            & ({3'd0, containers} <= room)
                            & !drop_cond[c] & !drop_request[c]
                            & !(commit_valid & (commit_class[CLASS_BITS-1:0] == CLASS_BITS'(c)));

    always_ff @(posedge clk_aon or negedge link_rst_n) begin
      if (!link_rst_n) begin
        fit[c] <= 1'b0;
      end else begin
        fit[c] <= fit_next;
      end
    end
  end

  always_ff @(posedge clk_aon or negedge link_rst_n) begin
    if (!link_rst_n) begin
      room          <= 7'd64;
      drop_request  <= '0;
      eligible      <= '0;
      eth_candidate <= 1'b0;
    end else begin
      room          <= 7'd64 - unacked;
      drop_request  <= drop_cond;
      eligible      <= eligible_next;
      eth_candidate <= |eligible_next;
    end
  end

endmodule
