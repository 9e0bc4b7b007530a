// APB3 register file: staging and active configuration sets, status registers
//
// Writes go to the staging set, and a write of 1 to COMMIT copies the whole staging set to the
// active set in one cycle. Read data and the error response are decoded in the access phase.
// pready is the synchronized reset itself, so an access waits while the registers are in reset
// and completes with no wait state otherwise.
module rae_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic [19:0] status_decision,
  input  logic [31:0] status_grids,
  input  logic [31:0] status_rejects,
  input  logic [31:0] status_drops,

  output logic [1:0]  active_carriers,
  output logic [2:0]  active_ports,
  output logic [15:0] active_scale,
  output logic [31:0] active_margin,
  output logic [3:0]  active_hyst
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_DECISION   = 12'h004;
  localparam logic [11:0] ADDR_GRIDS      = 12'h008;
  localparam logic [11:0] ADDR_REJECTS    = 12'h00c;
  localparam logic [11:0] ADDR_DROPS      = 12'h010;
  localparam logic [11:0] ADDR_CFG_GRID   = 12'h020;
  localparam logic [11:0] ADDR_CFG_SCALE  = 12'h024;
  localparam logic [11:0] ADDR_CFG_MARGIN = 12'h028;
  localparam logic [11:0] ADDR_CFG_HYST   = 12'h02c;
  localparam logic [11:0] ADDR_COMMIT     = 12'h030;
  localparam logic [11:0] ADDR_ACT_GRID   = 12'h040;
  localparam logic [11:0] ADDR_ACT_SCALE  = 12'h044;
  localparam logic [11:0] ADDR_ACT_MARGIN = 12'h048;
  localparam logic [11:0] ADDR_ACT_HYST   = 12'h04c;

  localparam logic [31:0] ID_VALUE = 32'h5241_0001;

  logic [1:0]  stage_carriers;
  logic [2:0]  stage_ports;
  logic [15:0] stage_scale;
  logic [31:0] stage_margin;
  logic [3:0]  stage_hyst;

  // Address decode
  logic        known;
  logic        writable;
  logic        legal;
  logic [31:0] read_value;

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_DECISION: begin
        read_value = {12'd0, status_decision};
      end
      ADDR_GRIDS: begin
        read_value = status_grids;
      end
      ADDR_REJECTS: begin
        read_value = status_rejects;
      end
      ADDR_DROPS: begin
        read_value = status_drops;
      end
      ADDR_CFG_GRID: begin
        writable = 1'b1;
        read_value = {25'd0, stage_ports, 2'd0, stage_carriers};
      end
      ADDR_CFG_SCALE: begin
        writable = 1'b1;
        read_value = {16'd0, stage_scale};
      end
      ADDR_CFG_MARGIN: begin
        writable = 1'b1;
        read_value = stage_margin;
      end
      ADDR_CFG_HYST: begin
        writable = 1'b1;
        read_value = {28'd0, stage_hyst};
      end
      ADDR_COMMIT: begin
        writable = 1'b1;
      end
      ADDR_ACT_GRID: begin
        read_value = {25'd0, active_ports, 2'd0, active_carriers};
      end
      ADDR_ACT_SCALE: begin
        read_value = {16'd0, active_scale};
      end
      ADDR_ACT_MARGIN: begin
        read_value = active_margin;
      end
      ADDR_ACT_HYST: begin
        read_value = {28'd0, active_hyst};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Only CFG_GRID has illegal values: carriers 1 to 3 and ports 1 to 4
  assign legal = (paddr != ADDR_CFG_GRID)
               || ((pwdata[1:0] != 2'd0) && (pwdata[6:4] != 3'd0) && (pwdata[6:4] <= 3'd4));

  // Access phase
  logic access;
  logic error;
  logic write;

  assign access = psel & penable;
  assign error = !known || (pwrite && (!writable || !legal));
  assign write = access & pready & pwrite & ~error;
  assign pready = rst_n;
  assign pslverr = access & pready & error;
  assign prdata = (psel && !pwrite) ? read_value : 32'd0;

  // Staging and active sets
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      stage_carriers <= 2'd3;
      stage_ports <= 3'd4;
      stage_scale <= 16'h0100;
      stage_margin <= '0;
      stage_hyst <= 4'd2;
      active_carriers <= 2'd3;
      active_ports <= 3'd4;
      active_scale <= 16'h0100;
      active_margin <= '0;
      active_hyst <= 4'd2;
    end else if (write) begin
      case (paddr)
        ADDR_CFG_GRID: begin
          stage_carriers <= pwdata[1:0];
          stage_ports <= pwdata[6:4];
        end
        ADDR_CFG_SCALE: begin
          stage_scale <= pwdata[15:0];
        end
        ADDR_CFG_MARGIN: begin
          stage_margin <= pwdata;
        end
        ADDR_CFG_HYST: begin
          stage_hyst <= pwdata[3:0];
        end
        ADDR_COMMIT: begin
          if (pwdata[0]) begin
            active_carriers <= stage_carriers;
            active_ports <= stage_ports;
            active_scale <= stage_scale;
            active_margin <= stage_margin;
            active_hyst <= stage_hyst;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
