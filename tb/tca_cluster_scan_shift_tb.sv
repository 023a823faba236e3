// Scan shift bench of the cluster netlist through its clock control: random bits into all 36 chains, scan outputs recorded for the chain check.
module tca_cluster_scan_shift_tb;

  localparam int CHAINS = 36;
  localparam int RESET_CYCLES = 16;
  localparam int START_LIMIT = 20;
  localparam real PERIOD_NS = 1.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic scan_phase;
  logic cmd_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic req_valid;
  logic [63:0] req_data;
  logic [7:0] rd_ready;

  tca_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (1'b0),
    .cmd_data   (64'd0),
    .cmd_ready  (cmd_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b0),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (1'b0),
    .rd0_valid  (1'b0),
    .rd0_data   (128'd0),
    .rd0_ready  (rd_ready[0]),
    .rd1_valid  (1'b0),
    .rd1_data   (128'd0),
    .rd1_ready  (rd_ready[1]),
    .rd2_valid  (1'b0),
    .rd2_data   (128'd0),
    .rd2_ready  (rd_ready[2]),
    .rd3_valid  (1'b0),
    .rd3_data   (128'd0),
    .rd3_ready  (rd_ready[3]),
    .rd4_valid  (1'b0),
    .rd4_data   (128'd0),
    .rd4_ready  (rd_ready[4]),
    .rd5_valid  (1'b0),
    .rd5_data   (128'd0),
    .rd5_ready  (rd_ready[5]),
    .rd6_valid  (1'b0),
    .rd6_data   (128'd0),
    .rd6_ready  (rd_ready[6]),
    .rd7_valid  (1'b0),
    .rd7_data   (128'd0),
    .rd7_ready  (rd_ready[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase (scan_phase)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int shifts;
  int seed;
  int errors = 0;
  int settle;
  int phase;
  string sent [CHAINS];
  string seen [CHAINS];
  string in_phases;
  string out_phases;
  int in_phase [CHAINS];
  int out_phase [CHAINS];

  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) begin
      $display("BENCH FAIL: +shifts is missing");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Each chain is applied on the phase of its first register and strobed on the phase of its last, as the chain
    // order file gives them, one digit a chain from chain 0.
    if (!$value$plusargs("in_phase=%s", in_phases) || !$value$plusargs("out_phase=%s", out_phases)
        || in_phases.len() != CHAINS || out_phases.len() != CHAINS) begin
      $display("BENCH FAIL: +in_phase and +out_phase must give %0d digits", CHAINS);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      in_phase[c] = in_phases[c] - "0";
      out_phase[c] = out_phases[c] - "0";
      if (in_phase[c] < 0 || in_phase[c] > 3 || out_phase[c] < 0 || out_phase[c] > 3) begin
        $display("BENCH FAIL: chain %0d has phases %s and %s", c, in_phases.substr(c, c), out_phases.substr(c, c));
        $finish;
      end
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = "";
      seen[c] = "";
    end

    // RESET AND SHIFT ENTRY
    // Reset in mission mode clears the sequencer. scan_en then rises with test_mode already high, and shifting
    // starts at group 0 once the sequencer has let the scan enable settle.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
    test_mode = 1'b1;
    repeat (8) @(negedge clk);
    scan_en = 1'b1;
    settle = 0;
    do begin
      @(negedge clk);
      settle++;
    end while (scan_phase !== 1'b1 && settle < START_LIMIT);
    if (scan_phase !== 1'b1) begin
      $display("BENCH FAIL: no scan_phase within %0d cycles of scan_en", START_LIMIT);
      $finish;
    end
    $display("first group 0 shift edge %0d cycles after scan_en rose", settle);

    // SHIFT
    // Every group shifts once a round, in the order 0 to 3. Each chain's output is read and its next bit applied
    // half a cycle after the edge of its phase, so chains that pass from a later group to an earlier one through a
    // lockup latch move one stage per round, and a crossing the other way shows as a chain one stage short.
    phase = 0;
    for (int n = 0; n < shifts; ) begin
      if (scan_phase !== (phase == 0)) begin
        errors++;
        if (errors <= 10) begin
          $display("scan_phase is %b in a phase %0d cycle of shift %0d", scan_phase, phase, n);
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (out_phase[c] == phase) begin
          seen[c] = {seen[c], scan_out[c] === 1'b1 ? "1" : scan_out[c] === 1'b0 ? "0" : "x"};
        end
        if (in_phase[c] == phase) begin
          scan_in[c] = 1'($urandom);
          sent[c] = {sent[c], scan_in[c] ? "1" : "0"};
        end
      end
      if (phase == 3) begin
        n++;
      end
      phase = (phase + 1) % 4;
      @(negedge clk);
    end

    // REPORT
    if (errors > 0) begin
      $display("BENCH FAIL: scan_phase out of step in %0d cycles", errors);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN_IN %0d %s", c, sent[c]);
      $display("SCAN_OUT %0d %s", c, seen[c]);
    end
    $display("SCAN DONE %0d shifts", shifts);
    $finish;
  end

endmodule
