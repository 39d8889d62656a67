// Output register with one staging register, for a two-beat output.
// The output register O loads whenever it is empty or the consumer is ready,
// from the staging register S if S is full, else straight from the context.
// S catches the context's next beat while O is stalled, so a beat is never
// repeated or dropped when ready changes. Contexts are read in turn, 0 then 1,
// and a context counts as finished on this path once both beats are copied.
module output_path #(
  parameter int WIDTH = 512
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,

  // contexts
  input  logic [1:0]       handed,
  input  logic [1:0]       context_release,
  input  logic [WIDTH-1:0] beat_data,
  output logic             pointer_context,
  output logic             pointer_beat,
  output logic [1:0]       done,
  output logic [1:0]       finish_ready,
  output logic [1:0]       finish_stalled,

  // consumer
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             second_taken,
  output logic             busy
);

  logic             output_full;
  logic             output_second;
  logic             staging_full;
  logic             staging_second;
  logic [WIDTH-1:0] staging_data;

  // copy decisions
  logic available;
  logic load_output;
  logic output_from_staging;
  logic output_from_context;
  logic staging_from_context;
  logic take;

  assign available = handed[pointer_context] && !done[pointer_context];
  assign load_output = !output_full || out_ready;
  assign output_from_staging = load_output && staging_full;
  assign output_from_context = load_output && !staging_full && available;
  assign take = available && (!staging_full || load_output);
  assign staging_from_context = take && !output_from_context;

  // Finishing a context is also given for either value of out_ready, so that
  // logic behind this path can take the pin as its last select.
  logic [1:0] finish;

  for (genvar index = 0; index < 2; index++) begin : gen_finish
    logic last_beat;

    assign last_beat = pointer_beat && (pointer_context == 1'(index));
    assign finish_ready[index] = available && last_beat;
    assign finish_stalled[index] = available && (!staging_full || !output_full) && last_beat;
    assign finish[index] = out_ready ? finish_ready[index] : finish_stalled[index];
  end

  // control
  always_ff @(posedge clock) begin
    if (reset) begin
      output_full <= 1'b0;
      staging_full <= 1'b0;
      pointer_context <= 1'b0;
      pointer_beat <= 1'b0;
      done <= 2'b00;
    end else begin
      if (load_output) begin
        output_full <= staging_full || available;
      end
      if (output_from_staging) begin
        staging_full <= staging_from_context;
      end else if (staging_from_context) begin
        staging_full <= 1'b1;
      end
      if (take) begin
        pointer_beat <= !pointer_beat;
        if (pointer_beat) begin
          pointer_context <= !pointer_context;
        end
      end
      done <= (done | finish) & ~context_release;
    end
  end

  always_ff @(posedge clock) begin
    if (output_from_staging) begin
      output_second <= staging_second;
    end else if (output_from_context) begin
      output_second <= pointer_beat;
    end
    if (staging_from_context) begin
      staging_second <= pointer_beat;
    end
  end

  // data, behind clock gates
  logic output_clock;
  logic staging_clock;

  clock_gate u_output_gate (
    .clock(clock),
    .enable(output_from_staging || output_from_context || reset),
    .scan_en(scan_en),
    .gated_clock(output_clock)
  );

  clock_gate u_staging_gate (
    .clock(clock),
    .enable(staging_from_context || reset),
    .scan_en(scan_en),
    .gated_clock(staging_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= staging_full ? staging_data : beat_data;
  end

  always_ff @(posedge staging_clock) begin
    staging_data <= beat_data;
  end

  assign out_valid = output_full;
  assign second_taken = output_full && out_ready && output_second;
  assign busy = output_full || staging_full;

endmodule
