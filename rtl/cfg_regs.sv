// Configuration and status registers

module cfg_regs #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    access_valid,
  input  logic                    access_start,
  input  logic                    access_write,
  input  logic [15:0]             access_address,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             access_rdata,
  output logic                    access_bad_address,

  output logic [LANES-1:0]        lane_enable,
  output logic [LANES-1:0]        lane_enable_next,
  output logic [LANES-1:0]        lane_mpeg2,
  output logic [LANES-1:0][32:0]  time_offset,
  output logic [LANES-1:0]        time_offset_written,
  output logic [LANES-1:0][31:0]  buffer_size,
  output logic [LANES-1:0]        buffer_size_written,
  output logic [LANES-1:0][15:0]  mb_bits_limit,
  output logic [LANES-1:0][16:0]  level_limit,

  input  logic [8:0]              queue_level,
  input  logic [LANES-1:0][31:0]  mb_count,
  input  logic [LANES-1:0][19:0]  picture_count
);

  localparam logic [31:0] ID_VALUE = {24'h564C44, 4'(LANES), 4'd1};

  localparam logic [3:0] OFFSET_CONFIG      = 4'd0;
  localparam logic [3:0] OFFSET_OFFSET_LOW  = 4'd1;
  localparam logic [3:0] OFFSET_OFFSET_HIGH = 4'd2;
  localparam logic [3:0] OFFSET_BUFFER_SIZE = 4'd3;
  localparam logic [3:0] OFFSET_MB_BITS     = 4'd4;
  localparam logic [3:0] OFFSET_LEVEL       = 4'd5;
  localparam logic [3:0] OFFSET_MB_COUNT    = 4'd6;
  localparam logic [3:0] OFFSET_PICTURES    = 4'd7;

  // Decode the held address into registers
  // The registers load at the edge at which access_valid rises, from the
  // synchronized request, so the crossing ends at them and no address decode
  // lies between the ring clock and the core's write enables.
  logic       block_select;
  logic       lane_select;
  logic [3:0] lane_index;
  logic [3:0] offset;
  logic       write_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 4'd0;
      block_select <= 1'b0;
      lane_select <= 1'b0;
      lane_index <= 4'd0;
      write_access <= 1'b0;
    end else if (access_start) begin
      offset <= access_address[3:0];
      block_select <= access_address[15:4] == 12'd0;
      lane_select <= (access_address[15:4] >= 12'd1) && (access_address[15:4] <= 12'(LANES));
      lane_index <= 4'(access_address[15:4] - 12'd1);
      write_access <= access_write;
    end
  end

  // Read the addressed register
  always_comb begin
    access_rdata = '0;
    access_bad_address = 1'b1;
    if (block_select) begin
      case (offset)
        4'd0: begin
          access_rdata = ID_VALUE;
          access_bad_address = write_access;
        end
        4'd1: begin
          access_rdata = 32'(lane_enable);
          access_bad_address = 1'b0;
        end
        4'd2: begin
          access_rdata = 32'(queue_level);
          access_bad_address = write_access;
        end
        default: ;
      endcase
    end else if (lane_select) begin
      for (int n = 0; n < LANES; n++) begin
        if (lane_index == 4'(n)) begin
          case (offset)
            OFFSET_CONFIG: begin
              access_rdata = 32'(lane_mpeg2[n]);
              access_bad_address = 1'b0;
            end
            OFFSET_OFFSET_LOW: begin
              access_rdata = time_offset[n][31:0];
              access_bad_address = 1'b0;
            end
            OFFSET_OFFSET_HIGH: begin
              access_rdata = 32'(time_offset[n][32]);
              access_bad_address = 1'b0;
            end
            OFFSET_BUFFER_SIZE: begin
              access_rdata = buffer_size[n];
              access_bad_address = 1'b0;
            end
            OFFSET_MB_BITS: begin
              access_rdata = 32'(mb_bits_limit[n]);
              access_bad_address = 1'b0;
            end
            OFFSET_LEVEL: begin
              access_rdata = 32'(level_limit[n]);
              access_bad_address = 1'b0;
            end
            OFFSET_MB_COUNT: begin
              access_rdata = mb_count[n];
              access_bad_address = write_access;
            end
            OFFSET_PICTURES: begin
              access_rdata = 32'(picture_count[n]);
              access_bad_address = write_access;
            end
            default: ;
          endcase
        end
      end
    end
  end

  // Clock the storage only on writes
  logic write_strobe;
  logic gated_clk;

  assign write_strobe = access_valid & write_access & ~access_bad_address;

  clk_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Write the block registers
  // The units keep their own copies of LANE_ENABLE, which load lane_enable_next
  // at every edge and so equal this register in every cycle.
  assign lane_enable_next = (write_strobe && block_select && offset == 4'd1) ? access_wdata[LANES-1:0] :
                            lane_enable;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= lane_enable_next;
    end
  end

  // Write the lane registers
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic lane_write;

    assign lane_write = write_strobe && lane_select && lane_index == 4'(n);

    // Mark the offset written at its low word, which the host writes last
    assign time_offset_written[n] = lane_write && offset == OFFSET_OFFSET_LOW;
    assign buffer_size_written[n] = lane_write && offset == OFFSET_BUFFER_SIZE;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_mpeg2[n] <= 1'b0;
        time_offset[n] <= '0;
        buffer_size[n] <= 32'hFFFF_FFFF;
        mb_bits_limit[n] <= 16'd3200;
        level_limit[n] <= 17'd2047;
      end else if (lane_write) begin
        case (offset)
          OFFSET_CONFIG: lane_mpeg2[n] <= access_wdata[0];
          OFFSET_OFFSET_LOW: time_offset[n][31:0] <= access_wdata;
          OFFSET_OFFSET_HIGH: time_offset[n][32] <= access_wdata[0];
          OFFSET_BUFFER_SIZE: buffer_size[n] <= access_wdata;
          OFFSET_MB_BITS: mb_bits_limit[n] <= access_wdata[15:0];
          OFFSET_LEVEL: level_limit[n] <= access_wdata[16:0];
          default: ;
        endcase
      end
    end
  end

endmodule
