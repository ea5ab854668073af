// Registers of the block, on the register clock with a core-clock side.
// Configuration lives on the register clock and keeps its contents through a
// core reset. ERRORS and the read multiplexer of the core-side registers run on
// the core clock, and the multiplexer's output is registered on a core edge
// before a register-clock edge takes it.
module dce_register_file (
  input  logic             clk,
  input  logic             clk_reg,
  input  logic             core_rst_n,
  input  logic             reg_rst_n,
  input  logic             core_in_reset,
  input  logic             reg_tick,

  // Slave
  input  logic             write_enable,
  input  logic [9:0]       write_word,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic [1:0]       write_response,
  input  logic [9:0]       read_word,
  output logic [31:0]      read_data,
  output logic [1:0]       read_response,

  // Configuration
  output logic [3:0]       lane_enable,
  output logic [23:0]      weight_floor,

  // Core-side status
  input  logic             pix_framing,
  input  logic             ref_framing,
  input  logic [31:0]      tiles_in,
  input  logic [31:0]      tiles_out,
  input  logic [3:0]       stat_busy,
  input  logic [3:0]       stat_dx_low,
  input  logic [3:0]       stat_dy_low,
  input  logic [3:0][15:0] stat_dx,
  input  logic [3:0][15:0] stat_dy,
  input  logic [3:0][15:0] stat_tiles,
  input  logic [3:0][31:0] stat_latency,
  input  logic [3:0][7:0]  stat_latency_seen
);

  localparam logic [23:0] ID_NAME = 24'h444345;
  localparam logic [7:0]  ID_REVISION = 8'h31;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  localparam logic [9:0]  ID = 10'h000;
  localparam logic [9:0]  CONTROL = 10'h001;
  localparam logic [9:0]  WEIGHT_FLOOR = 10'h002;
  localparam logic [9:0]  PARAMS = 10'h003;
  localparam logic [9:0]  STATUS = 10'h004;
  localparam logic [9:0]  ERRORS = 10'h005;
  localparam logic [9:0]  TILES_IN = 10'h006;
  localparam logic [9:0]  TILES_OUT = 10'h007;

  typedef enum logic [1:0] {
    UNMAPPED,
    REG_SIDE,
    CORE_SIDE
  } word_class_t;

  // LANE_STATUS at 0x020, LANE_SHIFT at 0x040 and LATENCY from 0x100 belong to the core.
  function automatic word_class_t classify(input logic [9:0] word);
    if (word <= STATUS) begin
      return REG_SIDE;
    end
    if ((word >= ERRORS) && (word <= 10'h00B)) begin
      return CORE_SIDE;
    end
    if ((word >= 10'h010) && (word <= 10'h013)) begin
      return CORE_SIDE;
    end
    if ((word >= 10'h040) && (word <= 10'h05F)) begin
      return CORE_SIDE;
    end
    return UNMAPPED;
  endfunction

  word_class_t write_class;
  word_class_t read_class;
  logic [1:0]  errors;
  logic [1:0]  errors_clear;
  logic [31:0] core_read;
  logic [31:0] core_value;
  logic [31:0] reg_value;
  logic [7:0]  revision;

  assign write_class = classify(write_word);
  assign read_class = classify(read_word);

  // Responses
  always_comb begin
    case (write_class)
      REG_SIDE: write_response = OKAY;
      CORE_SIDE: write_response = core_in_reset ? SLVERR : OKAY;
      default: write_response = DECERR;
    endcase
    case (read_class)
      REG_SIDE: read_response = OKAY;
      CORE_SIDE: read_response = core_in_reset ? SLVERR : OKAY;
      default: read_response = DECERR;
    endcase
  end

  // Revision byte from tie cells
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    dce_revision_bit #(
      .VALUE (ID_REVISION[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  // Register-side registers
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      lane_enable <= 4'd0;
      weight_floor <= 24'h000100;
      errors_clear <= 2'b00;
    end else begin
      errors_clear <= 2'b00;
      if (write_enable && (write_word == CONTROL) && write_strobe[0]) begin
        lane_enable <= write_data[3:0];
      end
      if (write_enable && (write_word == WEIGHT_FLOOR)) begin
        for (int byte_index = 0; byte_index < 3; byte_index++) begin
          if (write_strobe[byte_index]) begin
            weight_floor[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
          end
        end
      end
      if (write_enable && (write_word == ERRORS) && write_strobe[0] && !core_in_reset) begin
        errors_clear <= write_data[1:0];
      end
    end
  end

  always_comb begin
    case (read_word)
      ID: reg_value = {ID_NAME, revision};
      CONTROL: reg_value = {28'd0, lane_enable};
      WEIGHT_FLOOR: reg_value = {8'd0, weight_floor};
      PARAMS: reg_value = {27'd0, 5'(dce_lane_pkg::CORDIC_STAGES)};
      STATUS: reg_value = {31'd0, core_in_reset};
      default: reg_value = 32'd0;
    endcase
  end

  always_comb begin
    case (read_class)
      REG_SIDE: read_data = reg_value;
      CORE_SIDE: read_data = core_in_reset ? 32'd0 : core_read;
      default: read_data = 32'd0;
    endcase
  end

  // Core-side registers
  // The clear is held for a whole register-clock cycle, two core cycles, so it acts
  // only in the core cycle that ends on a register-clock edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      errors <= 2'b00;
    end else begin
      errors <= (errors & ~(errors_clear & {2{reg_tick}})) | {ref_framing, pix_framing};
    end
  end

  always_comb begin
    core_value = 32'd0;
    case (read_word)
      ERRORS: core_value = {30'd0, errors};
      TILES_IN: core_value = tiles_in;
      TILES_OUT: core_value = tiles_out;
      default: core_value = 32'd0;
    endcase
    for (int l = 0; l < 4; l++) begin
      if (read_word == 10'h008 + 10'(l)) begin
        core_value = {stat_tiles[l], 13'd0, stat_dy_low[l], stat_dx_low[l], stat_busy[l]};
      end
      if (read_word == 10'h010 + 10'(l)) begin
        core_value = {stat_dy[l], stat_dx[l]};
      end
      for (int b = 0; b < 8; b++) begin
        if (read_word == 10'h040 + 10'(8 * l + b)) begin
          core_value = {23'd0, stat_latency_seen[l][b], 4'd0, stat_latency[l][4*b +: 4]};
        end
      end
    end
  end

  // Read path register on the core clock, so a register-clock edge takes no path from the lanes.
  always_ff @(posedge clk) begin
    core_read <= core_value;
  end

endmodule
