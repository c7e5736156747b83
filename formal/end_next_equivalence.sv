module end_next_equivalence #(
  parameter WINDOW_DEPTH = 128,
  parameter WINDOW_INVARIANT = 1
) (
  input  [61:0]             context_in,
  input  [WINDOW_DEPTH-1:0] bitmap_in,
  input  [WINDOW_DEPTH-1:0] base_thermometer,
  input  [WINDOW_DEPTH-1:0] next_thermometer,
  input  [191:0]            records_in,
  input  [3:0]              event_kind,
  input  [9:0]              event_qp,
  input  [15:0]             event_wr_id,
  input  [7:0]              event_count,
  input  [23:0]             event_psn,
  input  [23:0]             event_first,
  input  [23:0]             event_end,
  input  [23:0]             event_psn_lap,
  input  [23:0]             event_end_lap,
  input  [WINDOW_DEPTH-1:0] psn_one_hot,
  input  [WINDOW_DEPTH-1:0] end_one_hot,
  input  [WINDOW_DEPTH-1:0] psn_thermometer,
  input  [WINDOW_DEPTH-1:0] first_thermometer,
  input  [WINDOW_DEPTH-1:0] end_thermometer,
  input  [WINDOW_DEPTH-1:0] first_to_end,
  input  [WINDOW_DEPTH-1:0] psn_to_first,
  input                     range_ordered,
  input                     first_at_or_before_psn,
  input                     psn_before_end,
  input  [3:0]              retry_limit
);

  wire [61:0]             design_context_out;
  wire [WINDOW_DEPTH-1:0] design_bitmap_out;
  wire [WINDOW_DEPTH-1:0] design_base_thermometer_out;
  wire [WINDOW_DEPTH-1:0] design_next_thermometer_out;
  wire [191:0]            design_records_out;
  wire [2:0]              design_write_enable;
  wire                    design_grant_valid;
  wire [63:0]             design_grant_data;
  wire                    design_cpl_valid;
  wire [1:0]              design_cpl_status;
  wire [2:0]              design_cpl_count;
  wire [3:0]              design_cpl_slot;
  wire                    design_run_valid;
  wire [23:0]             design_run_start;
  wire                    design_post_fatal;
  wire                    design_arm_valid;
  wire                    design_timeout_hit;

  wire [61:0]             mutant_context_out;
  wire [WINDOW_DEPTH-1:0] mutant_bitmap_out;
  wire [WINDOW_DEPTH-1:0] mutant_base_thermometer_out;
  wire [WINDOW_DEPTH-1:0] mutant_next_thermometer_out;
  wire [191:0]            mutant_records_out;
  wire [2:0]              mutant_write_enable;
  wire                    mutant_grant_valid;
  wire [63:0]             mutant_grant_data;
  wire                    mutant_cpl_valid;
  wire [1:0]              mutant_cpl_status;
  wire [2:0]              mutant_cpl_count;
  wire [3:0]              mutant_cpl_slot;
  wire                    mutant_run_valid;
  wire [23:0]             mutant_run_start;
  wire                    mutant_post_fatal;
  wire                    mutant_arm_valid;
  wire                    mutant_timeout_hit;

  // u_mutant gets the mutation in the proof script, after elaboration
  sack_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_design (
    .*,
    .context_out(design_context_out),
    .bitmap_out(design_bitmap_out),
    .base_thermometer_out(design_base_thermometer_out),
    .next_thermometer_out(design_next_thermometer_out),
    .records_out(design_records_out),
    .write_enable(design_write_enable),
    .grant_valid(design_grant_valid),
    .grant_data(design_grant_data),
    .cpl_valid(design_cpl_valid),
    .cpl_status(design_cpl_status),
    .cpl_count(design_cpl_count),
    .cpl_slot(design_cpl_slot),
    .run_valid(design_run_valid),
    .run_start(design_run_start),
    .post_fatal(design_post_fatal),
    .arm_valid(design_arm_valid),
    .timeout_hit(design_timeout_hit)
  );

  sack_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_mutant (
    .*,
    .context_out(mutant_context_out),
    .bitmap_out(mutant_bitmap_out),
    .base_thermometer_out(mutant_base_thermometer_out),
    .next_thermometer_out(mutant_next_thermometer_out),
    .records_out(mutant_records_out),
    .write_enable(mutant_write_enable),
    .grant_valid(mutant_grant_valid),
    .grant_data(mutant_grant_data),
    .cpl_valid(mutant_cpl_valid),
    .cpl_status(mutant_cpl_status),
    .cpl_count(mutant_cpl_count),
    .cpl_slot(mutant_cpl_slot),
    .run_valid(mutant_run_valid),
    .run_start(mutant_run_start),
    .post_fatal(mutant_post_fatal),
    .arm_valid(mutant_arm_valid),
    .timeout_hit(mutant_timeout_hit)
  );

  wire [3*WINDOW_DEPTH+359:0] design_outputs = {design_context_out, design_bitmap_out, design_base_thermometer_out,
                                                design_next_thermometer_out, design_records_out, design_write_enable,
                                                design_grant_valid, design_grant_data, design_cpl_valid,
                                                design_cpl_status, design_cpl_count, design_cpl_slot,
                                                design_run_valid, design_run_start, design_post_fatal,
                                                design_arm_valid, design_timeout_hit};
  wire [3*WINDOW_DEPTH+359:0] mutant_outputs = {mutant_context_out, mutant_bitmap_out, mutant_base_thermometer_out,
                                                mutant_next_thermometer_out, mutant_records_out, mutant_write_enable,
                                                mutant_grant_valid, mutant_grant_data, mutant_cpl_valid,
                                                mutant_cpl_status, mutant_cpl_count, mutant_cpl_slot,
                                                mutant_run_valid, mutant_run_start, mutant_post_fatal,
                                                mutant_arm_valid, mutant_timeout_hit};

  // window invariant between events, next - base <= W modulo 2^24
  wire [23:0] base = context_in[25:2];
  wire [23:0] next_psn = context_in[49:26];
  wire [23:0] window_span = next_psn - base;

  always @* begin
    if (WINDOW_INVARIANT)
      assume (window_span <= WINDOW_DEPTH);
    assert (design_outputs == mutant_outputs);
    cover (u_design.end_below_next != u_mutant.end_below_next);
  end

endmodule
