// Compares the model's resolve with vectors computed by resolve_vectors.py
module rsv_model_check;
  import rsv_model_pkg::*;

  logic [583:0] vector;
  string path;
  int file;
  int checked;
  int errors;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/resolve_vectors.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL CHECK FAIL: cannot open %s", path);
      $fatal(1);
    end

    checked = 0;
    errors = 0;
    while ($fscanf(file, "%h", vector) == 1) begin
      logic [63:0] samples [8];
      logic [63:0] expected;
      logic [63:0] result;
      int format;
      int count;
      int i;
      i = checked;
      format = int'(vector[583:580]);
      count = vector[576] ? 8 : 4;
      for (int s = 0; s < 8; s++) begin
        samples[s] = vector[64 + 64*s +: 64];
      end
      expected = vector[63:0];
      result = resolve_pixel(format, samples, count);
      if (format != FORMAT_RGBA16F) begin
        result[63:32] = 0;
      end
      checked++;
      if (result !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d format %0d count %0d: model %h, exact %h", i, format, count, result, expected);
        end
      end
    end

    $fclose(file);
    $display("%0d vectors checked, %0d mismatches", checked, errors);
    if (checked == 0 || errors != 0) begin
      $display("MODEL CHECK FAIL");
      $fatal(1);
    end
    $display("MODEL CHECK PASS");
    $finish;
  end
endmodule
