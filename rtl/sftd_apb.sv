// APB slave on pclk.
// ID and the coefficient staging word answer on the pclk side in the first access cycle. Every other
// access crosses into the clk domain through the register handshake, and COEF_LOAD through the
// coefficient handshake, with apb_ready low until the acknowledge toggle comes back. While the core is
// in reset those accesses end at once with apb_slverr, and an access waiting on the core is cut the same way.
module sftd_apb
  import sftd_pkg::*;
(
  input  logic         pclk,
  input  logic         rst,
  input  logic         core_rst,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  output logic         reg_req_toggle,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack_toggle,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_err,

  output logic         coef_req_toggle,
  output logic [5:0]   coef_addr,
  output logic [255:0] coef_data,
  input  logic         coef_ack_toggle
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COEF_LOAD = 12'h0A0;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_WAIT_REG,
    ST_WAIT_COEF,
    ST_DONE
  } state_t;

  state_t state;

  // both handshakes are cleared while either side is in reset
  logic handshake_rst;

  assign handshake_rst = rst | core_rst;

  logic reg_ack_sync;
  logic coef_ack_sync;

  sftd_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (pclk),
    .rst (handshake_rst),
    .d   ({reg_ack_toggle, coef_ack_toggle}),
    .q   ({reg_ack_sync, coef_ack_sync})
  );

  // setup phase decode
  logic       setup;
  logic       is_id;
  logic       is_coef_data;
  logic       is_coef_load;
  logic [2:0] coef_word;

  assign setup = apb_sel & ~apb_enable;
  assign is_id = (apb_addr == ADDR_ID);
  assign is_coef_data = (apb_addr[11:5] == 7'b0000100) & (apb_addr[1:0] == 2'b00);
  assign is_coef_load = (apb_addr == ADDR_COEF_LOAD);
  assign coef_word = apb_addr[4:2];

  // coefficient staging word
  logic [31:0] coef_stage [8];

  always_ff @(posedge pclk) begin
    if (rst) begin
      for (int w = 0; w < 8; w++) begin
        coef_stage[w] <= '0;
      end
    end else if (state == ST_IDLE && setup && is_coef_data && apb_write) begin
      coef_stage[coef_word] <= apb_wdata;
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      coef_data[32*w +: 32] = coef_stage[w];
    end
  end

  // access state
  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= ST_IDLE;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      coef_addr <= '0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (setup) begin
            if (is_id) begin
              state <= ST_DONE;
              apb_ready <= 1'b1;
              apb_slverr <= apb_write;
              apb_rdata <= apb_write ? 32'd0 : APB_ID;
            end else if (is_coef_data) begin
              state <= ST_DONE;
              apb_ready <= 1'b1;
              apb_rdata <= apb_write ? 32'd0 : coef_stage[coef_word];
            end else if (core_rst || (is_coef_load && !apb_write)) begin
              state <= ST_DONE;
              apb_ready <= 1'b1;
              apb_slverr <= 1'b1;
            end else if (is_coef_load) begin
              state <= ST_WAIT_COEF;
              coef_addr <= apb_wdata[5:0];
            end else begin
              state <= ST_WAIT_REG;
              reg_write <= apb_write;
              reg_addr <= apb_addr;
              reg_wdata <= apb_wdata;
            end
          end
        end

        ST_WAIT_REG: begin
          if (core_rst) begin
            state <= ST_DONE;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
          end else if (reg_ack_sync == reg_req_toggle) begin
            state <= ST_DONE;
            apb_ready <= 1'b1;
            apb_slverr <= reg_err;
            apb_rdata <= reg_err ? 32'd0 : reg_rdata;
          end
        end

        ST_WAIT_COEF: begin
          if (core_rst) begin
            state <= ST_DONE;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
          end else if (coef_ack_sync == coef_req_toggle) begin
            state <= ST_DONE;
            apb_ready <= 1'b1;
          end
        end

        default: begin
          state <= ST_IDLE;
          apb_ready <= 1'b0;
          apb_slverr <= 1'b0;
          apb_rdata <= '0;
        end
      endcase
    end
  end

  // request toggles
  // The toggles flip when an access leaves ST_IDLE for a wait state. The wait states compare them with
  // the synchronized acknowledge, which still holds the old value at that edge.
  always_ff @(posedge pclk) begin
    if (handshake_rst) begin
      reg_req_toggle <= 1'b0;
      coef_req_toggle <= 1'b0;
    end else if (state == ST_IDLE && setup && !is_id && !is_coef_data) begin
      if (is_coef_load && apb_write) begin
        coef_req_toggle <= ~coef_req_toggle;
      end else if (!is_coef_load) begin
        reg_req_toggle <= ~reg_req_toggle;
      end
    end
  end

endmodule
