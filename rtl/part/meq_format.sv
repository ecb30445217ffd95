// Output formatter: scales each x'(i) by r on its own two real multipliers as it arrives, keeps a
// running maximum exponent, and after x(3) converts the four layers to 16-bit I/Q with one block
// exponent.
module meq_format
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic recip_load,
  input  mf_t recip,
  input  logic in_valid,
  input  logic [1:0] in_layer,
  input  cmf_t in_value,
  input  logic in_last,

  output logic finishing,
  output logic out_valid,
  output logic [127:0] out_data,
  output logic [5:0] out_exp,
  output logic out_last
);

  logic gated_clk;
  logic enable;

  mf_t recip_q;
  logic [1:0] scale_valid;
  logic [1:0] scale_layer [2];
  cmf_t scaled;

  cmf_t layer_value [4];
  logic [5:0] top_exp;
  logic any_nonzero;
  logic convert_valid;

  logic [5:0] layer_top;
  logic [5:0] block_exp;
  logic [15:0] magnitude [8];
  logic negative [8];

  // Magnitude of one part against the block's top exponent
  function automatic logic [15:0] part_magnitude(input mf_t part, input logic [5:0] top);
    logic [5:0] distance;
    logic [16:0] shifted;
    distance = top - part.exp;
    if (top == 6'd63) begin
      shifted = (distance > 6'd16) ? 17'd0 : ({1'b0, part.man, 4'b0000} >> distance);
      return (shifted > 17'd32767) ? 16'd32767 : shifted[15:0];
    end else begin
      shifted = (distance > 6'd15) ? 17'd0 : ({2'b00, part.man, 3'b000} >> distance);
      return shifted[15:0];
    end
  endfunction

  // unit clock
  assign enable = recip_load | in_valid | (|scale_valid) | convert_valid | out_valid | !rst_n;

  meq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // scale by r
  logic recip_clk;

  meq_clock_gate u_recip_gate (
    .clk(clk),
    .enable(recip_load),
    .test_enable(scan_en),
    .gated_clk(recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    recip_q <= recip;
  end

  meq_fmul u_mul_re (
    .clk(gated_clk),
    .a(in_value.re),
    .b(recip_q),
    .product(scaled.re)
  );

  meq_fmul u_mul_im (
    .clk(gated_clk),
    .a(in_value.im),
    .b(recip_q),
    .product(scaled.im)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      scale_valid <= '0;
    end else begin
      scale_valid <= {scale_valid[0], in_valid};
    end
    scale_layer[0] <= in_layer;
    scale_layer[1] <= scale_layer[0];
  end

  // store x(i) and keep the running top exponent, restarted by layer 0
  assign layer_top = (scaled.re.exp > scaled.im.exp) ? scaled.re.exp : scaled.im.exp;

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    logic layer_clk;
    cmf_t value;

    meq_clock_gate u_gate (
      .clk(clk),
      .enable(scale_valid[1] && (scale_layer[1] == 2'(layer))),
      .test_enable(scan_en),
      .gated_clk(layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      value <= scaled;
    end

    assign layer_value[layer] = value;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= scale_valid[1] && (scale_layer[1] == 2'd3);
    end
    if (scale_valid[1]) begin
      if (scale_layer[1] == 2'd0 || layer_top > top_exp) begin
        top_exp <= layer_top;
      end
      any_nonzero <= ((scale_layer[1] != 2'd0) && any_nonzero) || (scaled.re.man != 12'd0) ||
                     (scaled.im.man != 12'd0);
    end
  end

  // magnitudes against the top exponent
  always_comb begin
    if (!any_nonzero) begin
      block_exp = 6'd0;
    end else if (top_exp == 6'd63) begin
      block_exp = 6'd63;
    end else begin
      block_exp = top_exp + 6'd1;
    end
    for (int layer = 0; layer < 4; layer++) begin
      magnitude[2*layer] = part_magnitude(layer_value[layer].re, top_exp);
      negative[2*layer] = layer_value[layer].re.sign;
      magnitude[2*layer + 1] = part_magnitude(layer_value[layer].im, top_exp);
      negative[2*layer + 1] = layer_value[layer].im.sign;
    end
  end

  // signed results
  assign finishing = convert_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= convert_valid;
      if (convert_valid) begin
        out_last <= in_last;
      end
    end
  end

  logic out_clk;

  meq_clock_gate u_out_gate (
    .clk(clk),
    .enable(convert_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_exp <= block_exp;
    for (int part = 0; part < 8; part++) begin
      out_data[16*part +: 16] <= negative[part] ? -magnitude[part] : magnitude[part];
    end
  end

endmodule
