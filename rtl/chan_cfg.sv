// ============================================================================
// chan_cfg.sv  --  channel configuration registers
// ============================================================================
module chan_cfg
  import yice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic        init_req,
  output logic [3:0]  step_mean,
  output logic [3:0]  step_est,
  output logic [3:0]  step_cov,
  output logic [15:0] h_init,
  output logic [15:0] c_init
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_req  <= 1'b0;
      step_mean <= STEPS_DEFAULT[3:0];
      step_est  <= STEPS_DEFAULT[7:4];
      step_cov  <= STEPS_DEFAULT[11:8];
      h_init    <= HINIT_DEFAULT;
      c_init    <= CINIT_DEFAULT;
    end else begin
      init_req <= cfg_valid && (cfg_addr == REG_CTRL) && cfg_data[0];
      if (cfg_valid && (cfg_addr == REG_STEPS)) begin
        step_mean <= cfg_data[3:0];
        step_est  <= cfg_data[7:4];
        step_cov  <= cfg_data[11:8];
      end
      if (cfg_valid && (cfg_addr == REG_HINIT)) begin
        h_init <= cfg_data;
      end
      if (cfg_valid && (cfg_addr == REG_CINIT)) begin
        c_init <= cfg_data;
      end
    end
  end

endmodule
