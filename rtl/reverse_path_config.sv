// Configuration registers written by CONFIG messages from the reverse channel.
module reverse_path_config #(
  parameter int NUM_CLASSES = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           write_en,
  input  logic [11:0]    write_addr,
  input  logic [31:0]    write_data,
  output logic [1:0]     cfg_ctrl,
  output logic [23:0]    cfg_class_map,
  output logic [2:0]     cfg_untagged_pcp,
  output logic [5:0]     cfg_gcl_length,
  output logic [31:0]    cfg_base_time,
  output logic [55:0]    cfg_quota,
  output logic [1023:0]  cfg_gcl,
  output logic           cfg_gate_update,
  output logic [15:0]    stat_config_writes
);

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_CLASS_MAP    = 12'h001;
  localparam logic [11:0] ADDR_UNTAGGED_PCP = 12'h002;
  localparam logic [11:0] ADDR_GCL_LENGTH   = 12'h003;
  localparam logic [11:0] ADDR_BASE_TIME    = 12'h004;

  localparam logic [2:0]  CLASS_MASK  = 3'(NUM_CLASSES - 1);
  localparam logic [6:0]  QUOTA_RESET = 7'd24;
  localparam logic [31:0] GCL_RESET   = 32'h0004_00FF;

  function automatic logic [23:0] class_map_reset();
    logic [23:0] value;
    for (int p = 0; p < 8; p++) begin
      value[3*p +: 3] = 3'(p * NUM_CLASSES / 8);
    end
    return value;
  endfunction

  // The address is decoded in one cycle and the wide register bank written in the next.
  logic        select_ctrl;
  logic        select_class_map;
  logic        select_untagged_pcp;
  logic        select_gcl_length;
  logic        select_base_time;
  logic [7:0]  select_quota;
  logic [31:0] select_gcl;
  logic [31:0] data;

  logic [23:0] class_map_value;
  logic [5:0]  gcl_length_value;
  logic [6:0]  quota_value;
  logic [31:0] gcl_value;

  // ADDRESS DECODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_ctrl         <= 1'b0;
      select_class_map    <= 1'b0;
      select_untagged_pcp <= 1'b0;
      select_gcl_length   <= 1'b0;
      select_base_time    <= 1'b0;
      select_quota        <= '0;
      select_gcl          <= '0;
    end else begin
      select_ctrl         <= write_en && write_addr == ADDR_CTRL;
      select_class_map    <= write_en && write_addr == ADDR_CLASS_MAP;
      select_untagged_pcp <= write_en && write_addr == ADDR_UNTAGGED_PCP;
      select_gcl_length   <= write_en && write_addr == ADDR_GCL_LENGTH;
      select_base_time    <= write_en && write_addr == ADDR_BASE_TIME;
      for (int c = 0; c < 8; c++) begin
        select_quota[c] <= write_en && write_addr == 12'h010 + 12'(c);
      end
      for (int e = 0; e < 32; e++) begin
        select_gcl[e] <= write_en && write_addr == 12'h100 + 12'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_en) begin
      data <= write_data;
    end
  end

  // WRITE VALUE LIMITS
  // Out-of-range values are stored already limited, to give the consumers a legal setting.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      class_map_value[3*p +: 3] = data[3*p +: 3] & CLASS_MASK;
    end
  end

  always_comb begin
    if (data[5:0] == 6'd0) begin
      gcl_length_value = 6'd1;
    end else if (data[5:0] > 6'd32) begin
      gcl_length_value = 6'd32;
    end else begin
      gcl_length_value = data[5:0];
    end
  end

  assign quota_value = data[6:0] > 7'd64 ? 7'd64 : data[6:0];

  always_comb begin
    gcl_value = data;
    if (data[31:14] == 18'd0) begin
      gcl_value[31:8] = 24'd64;
    end
  end

  // SINGLE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ctrl         <= 2'b10;
      cfg_class_map    <= class_map_reset();
      cfg_untagged_pcp <= 3'd0;
      cfg_gcl_length   <= 6'd1;
      cfg_base_time    <= 32'd0;
    end else begin
      if (select_ctrl) begin
        cfg_ctrl <= data[1:0];
      end
      if (select_class_map) begin
        cfg_class_map <= class_map_value;
      end
      if (select_untagged_pcp) begin
        cfg_untagged_pcp <= data[2:0];
      end
      if (select_gcl_length) begin
        cfg_gcl_length <= gcl_length_value;
      end
      if (select_base_time) begin
        cfg_base_time <= data;
      end
    end
  end

  // QUOTAS
  for (genvar c = 0; c < 8; c++) begin : g_quota
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_quota[7*c +: 7] <= QUOTA_RESET;
      end else if (select_quota[c]) begin
        cfg_quota[7*c +: 7] <= quota_value;
      end
    end
  end

  // GATE CONTROL LIST
  for (genvar e = 0; e < 32; e++) begin : g_gcl
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_gcl[32*e +: 32] <= GCL_RESET;
      end else if (select_gcl[e]) begin
        cfg_gcl[32*e +: 32] <= gcl_value;
      end
    end
  end

  // GATE UPDATE AND WRITE COUNT
  // The pulse rises with the new register value to keep the gate logic from reading the old one after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gate_update    <= 1'b0;
      stat_config_writes <= '0;
    end else begin
      cfg_gate_update <= select_ctrl || select_gcl_length || select_base_time || select_gcl != 32'd0;
      if (write_en && stat_config_writes != 16'hFFFF) begin
        stat_config_writes <= stat_config_writes + 16'd1;
      end
    end
  end

endmodule
