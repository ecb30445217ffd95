// Float functions of meq_pkg against the reference model's vectors
module float_check;
  import meq_pkg::*;

  localparam int DEPTH = 8192;

  logic [57:0] mul_vectors [DEPTH];
  logic [57:0] add_vectors [DEPTH];
  logic [41:0] convert_vectors [DEPTH];
  logic [38:0] recip_vectors [DEPTH];
  logic [46:0] scale_vectors [DEPTH];
  logic [114:0] cmul_vectors [DEPTH];

  string directory;
  int errors;
  int total;
  int count;

  task automatic report(input string name, input int index, input logic [37:0] expected,
                        input logic [37:0] result);
    errors++;
    if (errors <= 10) begin
      $display("float_check: %s vector %0d expected %h got %h", name, index, expected, result);
    end
  endtask

  task automatic finish_op(input string name, input int vectors);
    $display("float_check: %s %0d vectors", name, vectors);
    if (vectors == 0) begin
      $display("float_check: %s has no vectors", name);
      errors++;
    end
    total += vectors;
  endtask

  initial begin
    mf_t result;
    cmf_t complex_result;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/unit/float";
    end
    $readmemh({directory, "/mf_mul.hex"}, mul_vectors);
    $readmemh({directory, "/mf_add.hex"}, add_vectors);
    $readmemh({directory, "/mf_from_int16.hex"}, convert_vectors);
    $readmemh({directory, "/mf_recip.hex"}, recip_vectors);
    $readmemh({directory, "/mf_scale.hex"}, scale_vectors);
    $readmemh({directory, "/cmf_mul.hex"}, cmul_vectors);

    // multiply
    count = 0;
    while (count < DEPTH && mul_vectors[count][57] === 1'b1) begin
      result = mf_mul(mul_vectors[count][56:38], mul_vectors[count][37:19]);
      if (result !== mul_vectors[count][18:0]) begin
        report("mf_mul", count, 38'(mul_vectors[count][18:0]), 38'(result));
      end
      count++;
    end
    finish_op("mf_mul", count);

    // add, both operand orders
    count = 0;
    while (count < DEPTH && add_vectors[count][57] === 1'b1) begin
      result = mf_add(add_vectors[count][56:38], add_vectors[count][37:19]);
      if (result !== add_vectors[count][18:0]) begin
        report("mf_add", count, 38'(add_vectors[count][18:0]), 38'(result));
      end
      result = mf_add(add_vectors[count][37:19], add_vectors[count][56:38]);
      if (result !== add_vectors[count][18:0]) begin
        report("mf_add swapped", count, 38'(add_vectors[count][18:0]), 38'(result));
      end
      count++;
    end
    finish_op("mf_add", count);

    // input conversion
    count = 0;
    while (count < DEPTH && convert_vectors[count][41] === 1'b1) begin
      result = mf_from_int16(convert_vectors[count][40:25], convert_vectors[count][24:19]);
      if (result !== convert_vectors[count][18:0]) begin
        report("mf_from_int16", count, 38'(convert_vectors[count][18:0]), 38'(result));
      end
      count++;
    end
    finish_op("mf_from_int16", count);

    // reciprocal
    count = 0;
    while (count < DEPTH && recip_vectors[count][38] === 1'b1) begin
      result = mf_recip(recip_vectors[count][37:19]);
      if (result !== recip_vectors[count][18:0]) begin
        report("mf_recip", count, 38'(recip_vectors[count][18:0]), 38'(result));
      end
      count++;
    end
    finish_op("mf_recip", count);

    // scale
    count = 0;
    while (count < DEPTH && scale_vectors[count][46] === 1'b1) begin
      result = mf_scale(scale_vectors[count][45:27], scale_vectors[count][26:19]);
      if (result !== scale_vectors[count][18:0]) begin
        report("mf_scale", count, 38'(scale_vectors[count][18:0]), 38'(result));
      end
      count++;
    end
    finish_op("mf_scale", count);

    // complex multiply
    count = 0;
    while (count < DEPTH && cmul_vectors[count][114] === 1'b1) begin
      complex_result = cmf_mul(cmul_vectors[count][113:76], cmul_vectors[count][75:38]);
      if (complex_result !== cmul_vectors[count][37:0]) begin
        report("cmf_mul", count, cmul_vectors[count][37:0], complex_result);
      end
      count++;
    end
    finish_op("cmf_mul", count);

    if (errors == 0) begin
      $display("float_check: PASS %0d vectors", total);
    end else begin
      $fatal(1, "float_check: FAIL %0d mismatches in %0d vectors", errors, total);
    end
    $finish;
  end

endmodule
