// ---------------------------------------------------------------------------
// tb_lane.sv    curvature lane against reference vectors
// ---------------------------------------------------------------------------

module tb_lane;

  localparam int LATENCY = 26;
  localparam int VECTORS = 1 << 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         advance = 1'b0;
  logic         pixel_valid = 1'b0;
  logic [95:0]  window_top = '0;
  logic [95:0]  window_middle = '0;
  logic [95:0]  window_bottom = '0;
  logic [19:0]  k1_thresh = '0;
  logic [19:0]  k2_thresh = '0;
  logic         flag;
  logic [15:0]  score;

  always #5 clk = !clk;

  dcc_curvature_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .advance       (advance),
    .pixel_valid   (pixel_valid),
    .window_top    (window_top),
    .window_middle (window_middle),
    .window_bottom (window_bottom),
    .k1_thresh     (k1_thresh),
    .k2_thresh     (k2_thresh),
    .flag          (flag),
    .score         (score)
  );

  logic [351:0] vectors [VECTORS];
  string        directory;
  int           seed;
  int           next_vector;
  int           checked;
  int           errors;
  int           steps;

  // vector index entering at each step, -1 for an empty step
  int           in_flight [$];

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({directory, "/lane_vectors.hex"}, vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // Drive and check at the falling edge: the lane sees the values at the
  // next rising edge, and its outputs have settled since the last one.
  always @(negedge clk) begin
    if (rst_n) begin
      if (advance) begin
        steps++;
        in_flight.push_back(pixel_valid ? next_vector - 1 : -1);
        if (in_flight.size() == LATENCY) begin
          int index;
          index = in_flight.pop_front();
          if (index >= 0) begin
            checked++;
            if ((flag !== vectors[index][328]) || (vectors[index][328] && (score !== vectors[index][344:329]))) begin
              errors++;
              if (errors < 10) begin
                $display("lane mismatch at vector %0d: flag %b score %0d, expected %b %0d",
                         index, flag, score, vectors[index][328], vectors[index][344:329]);
              end
            end
          end
        end
      end

      // the front entry is the pixel in the last root stage
      if (in_flight.size() == LATENCY - 1 && in_flight[0] >= 0) begin
        k1_thresh = vectors[in_flight[0]][307:288];
        k2_thresh = vectors[in_flight[0]][327:308];
      end

      advance = ($urandom_range(0, 99) >= 20);
      pixel_valid = 1'b0;
      if (advance && ($urandom_range(0, 99) >= 25) && (vectors[next_vector][351:348] != 4'hf)) begin
        pixel_valid   = 1'b1;
        window_top    = vectors[next_vector][95:0];
        window_middle = vectors[next_vector][191:96];
        window_bottom = vectors[next_vector][287:192];
        next_vector++;
      end

      if (vectors[next_vector][351:348] == 4'hf && in_flight.size() == LATENCY - 1) begin
        int pending;
        pending = 0;
        foreach (in_flight[position]) if (in_flight[position] >= 0) pending++;
        if (pending == 0) begin
          $display("tb_lane: %0d vectors checked, %0d errors", checked, errors);
          if (errors == 0 && checked == next_vector) $display("PASS");
          else $display("FAIL");
          $finish;
        end
      end
    end
  end

endmodule
