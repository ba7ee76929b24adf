// Comparison top against release 1.2

module sce #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         si_valid,
  output logic         si_ready,
  input  logic [127:0] si_data,
  input  logic [7:0]   si_row,
  input  logic         si_last,
  input  logic [3:0]   si_angle,
  input  logic         frame_start,
  output logic         co_valid,
  output logic [127:0] co_data,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_core_in,
  output logic [7:0]   scan_core_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // Outputs of each copy
  typedef struct packed {
    logic         si_ready;
    logic         co_valid;
    logic [127:0] co_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [7:0]   scan_core_out;
    logic         scan_ring_out;
  } outputs_t;

  outputs_t release_outputs;
  outputs_t current_outputs;

  // Reference: release 1.2 with the carried changes
  logic         release_si_ready;
  logic         release_co_valid;
  logic [127:0] release_co_data;
  logic         release_ring_out_valid;
  logic [7:0]   release_ring_out_data;
  logic [7:0]   release_scan_core_out;
  logic         release_scan_ring_out;

  release_1_2_sce #(
    .LANES (LANES)
  ) u_release (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .si_valid       (si_valid),
    .si_ready       (release_si_ready),
    .si_data        (si_data),
    .si_row         (si_row),
    .si_last        (si_last),
    .si_angle       (si_angle),
    .frame_start    (frame_start),
    .co_valid       (release_co_valid),
    .co_data        (release_co_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (release_ring_out_valid),
    .ring_out_data  (release_ring_out_data),
    .scan_en        (scan_en),
    .scan_core_in   (scan_core_in),
    .scan_core_out  (release_scan_core_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (release_scan_ring_out)
  );

  assign release_outputs = '{
    si_ready:       release_si_ready,
    co_valid:       release_co_valid,
    co_data:        release_co_data,
    ring_out_valid: release_ring_out_valid,
    ring_out_data:  release_ring_out_data,
    scan_core_out:  release_scan_core_out,
    scan_ring_out:  release_scan_ring_out
  };

  // Current RTL, whose outputs the bench sees
  current_sce #(
    .LANES (LANES)
  ) u_current (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .si_valid       (si_valid),
    .si_ready       (si_ready),
    .si_data        (si_data),
    .si_row         (si_row),
    .si_last        (si_last),
    .si_angle       (si_angle),
    .frame_start    (frame_start),
    .co_valid       (co_valid),
    .co_data        (co_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_core_in   (scan_core_in),
    .scan_core_out  (scan_core_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  assign current_outputs = '{
    si_ready:       si_ready,
    co_valid:       co_valid,
    co_data:        co_data,
    ring_out_valid: ring_out_valid,
    ring_out_data:  ring_out_data,
    scan_core_out:  scan_core_out,
    scan_ring_out:  scan_ring_out
  };

  // Edge and cycle counts
  // A cycle is counted as the bench counts it: the number of rising edges
  // of that clock before the compared value.
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint edges_compared = 0;
  bit     differed = 1'b0;

  // Print a value at its port's width
  function automatic string show(logic [127:0] value, int width);
    string text;
    text = $sformatf("%h", value);
    return $sformatf("%0d'h%s", width, text.substr(32 - (width + 3) / 4, 31));
  endfunction

  // Report one differing port, with the bits that differ
  function automatic void report(string port, logic [127:0] release_value, logic [127:0] current_value, int width,
                                 string edge_name);
    logic [127:0] differing;
    if (release_value === current_value)
      return;
    for (int position = 0; position < 128; position++)
      differing[position] = (release_value[position] !== current_value[position]);
    $display("COMPARE FAIL %s differs at core cycle %0d, ring cycle %0d (%s, %0.3f ns): reference %s, current %s, bits %s",
             port, core_cycle, ring_cycle, edge_name, $realtime, show(release_value, width),
             show(current_value, width), show(differing, width));
    differed = 1'b1;
  endfunction

  // Compare the values held just before the edge
  // Sampling ahead of the edge keeps the result free of the order in which
  // the two copies and the bench run within the time step.
  task automatic compare(string edge_name);
    outputs_t release_sampled;
    outputs_t current_sampled;
    release_sampled = $sampled(release_outputs);
    current_sampled = $sampled(current_outputs);
    edges_compared++;
    if (release_sampled === current_sampled)
      return;
    report("si_ready", release_sampled.si_ready, current_sampled.si_ready, 1, edge_name);
    report("co_valid", release_sampled.co_valid, current_sampled.co_valid, 1, edge_name);
    report("co_data", release_sampled.co_data, current_sampled.co_data, 128, edge_name);
    report("ring_out_valid", release_sampled.ring_out_valid, current_sampled.ring_out_valid, 1, edge_name);
    report("ring_out_data", release_sampled.ring_out_data, current_sampled.ring_out_data, 8, edge_name);
    report("scan_core_out", release_sampled.scan_core_out, current_sampled.scan_core_out, 8, edge_name);
    report("scan_ring_out", release_sampled.scan_ring_out, current_sampled.scan_ring_out, 1, edge_name);
    $fatal(1, "COMPARE FAIL the current RTL departs from the reference at core cycle %0d, ring cycle %0d",
           core_cycle, ring_cycle);
  endtask

  // Compare on both edges of both clocks
  always @(posedge clk_core or negedge clk_core) begin
    if (clk_core === 1'b1) begin
      compare("clk_core rising edge");
      core_cycle++;
    end else begin
      compare("clk_core falling edge");
    end
  end

  always @(posedge clk_ring or negedge clk_ring) begin
    if (clk_ring === 1'b1) begin
      compare("clk_ring rising edge");
      ring_cycle++;
    end else begin
      compare("clk_ring falling edge");
    end
  end

  // Sum up a clean run
  final begin
    if (!differed)
      $display("COMPARE PASS every output port equal to the reference at %0d clock edges (%0d core cycles, %0d ring cycles)",
               edges_compared, core_cycle, ring_cycle);
  end

endmodule
