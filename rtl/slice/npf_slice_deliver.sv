module npf_slice_deliver
  import npf_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          rst_sync_n,

  input  logic                          deliver,
  input  logic                          deliver_pop,
  input  logic [5:0]                    deliver_ray,
  input  logic                          forward,
  input  logic [1:0]                    read_bank,
  input  logic [2:0]                    ready_index,
  input  logic [1:0]                    stack_macro,
  input  logic                          pop_bypass,
  input  logic                          pend_alloc,
  input  logic [2:0]                    alloc_index,

  input  logic [3:0][63:0]              read_data,
  input  logic [63:0]                   bypass_data,
  input  logic [BANKS-1:0][511:0]       bank_data,
  input  logic [511:0]                  buffer_line,
  input  logic [PENDING-1:0][63:0]      entry_data,

  output logic                          load,
  output logic [2:0]                    load_index,
  output logic [63:0]                   load_entry,

  output logic                          line_valid,
  output logic [5:0]                    line_ray,
  output logic [63:0]                   line_entry,
  output logic [511:0]                  line_data,

  output logic                          clear_valid,
  output logic [5:0]                    clear_ray,
  output logic                          busy
);

  // read stage, the cycle after the lookup
  logic          stage_valid;
  logic          stage_pop;
  logic [5:0]    stage_ray;
  logic          stage_forward;
  logic [1:0]    stage_bank;
  logic [2:0]    stage_index;
  logic [1:0]    stage_macro;
  logic          stage_bypass;
  logic          stage_load;
  logic [2:0]    stage_load_index;

  logic [63:0]   stack_entry;
  logic [63:0]   entry;
  logic [511:0]  line;
  logic          output_enable;
  logic          output_clk;

  logic [4:0]       timer_valid;
  logic [4:0][5:0]  timer_ray;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_load <= 1'b0;
    end else begin
      stage_valid <= deliver;
      stage_load <= pend_alloc;
    end
  end

  always_ff @(posedge clk) begin
    stage_pop <= deliver_pop;
    stage_ray <= deliver_ray;
    stage_forward <= forward;
    stage_bank <= read_bank;
    stage_index <= ready_index;
    stage_macro <= stack_macro;
    stage_bypass <= pop_bypass;
    stage_load_index <= alloc_index;
  end

  assign stack_entry = stage_bypass ? bypass_data : read_data[stage_macro];
  assign entry = stage_pop ? stack_entry : entry_data[stage_index];
  assign line = stage_forward ? buffer_line : bank_data[stage_bank];

  assign load = stage_load;
  assign load_index = stage_load_index;
  assign load_entry = stack_entry;

  // output register, cleared when no line is delivered
  assign output_enable = reset || stage_valid || line_valid;

  npf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= stage_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    line_ray <= stage_valid ? stage_ray : 6'd0;
    line_entry <= stage_valid ? entry : 64'd0;
    line_data <= stage_valid ? line : 512'd0;
  end

  // The ray's outstanding pop is cleared six edges after this register loads. The line reaches
  // the block's output two cycles after this register, and a pop is looked up three cycles
  // after its own cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      timer_valid <= '0;
    end else begin
      timer_valid <= {timer_valid[3:0], line_valid};
    end
  end

  always_ff @(posedge clk) begin
    timer_ray <= {timer_ray[3:0], line_ray};
  end

  assign clear_valid = timer_valid[4];
  assign clear_ray = timer_ray[4];

  assign busy = stage_valid || stage_load || line_valid || (|timer_valid);

endmodule
