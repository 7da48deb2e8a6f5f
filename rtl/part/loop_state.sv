module loop_state (
  // the taps in the low bits of the rows are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        t0_row,
  input  logic [63:0]        t1_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]        transit,
  input  logic               epoch,
  input  logic [4:0]         write_ptr,
  output logic [61:32]       t0_next,
  output logic [54:16]       t1_next,
  output logic signed [9:0]  deviation,
  output logic [9:0]         age_next,
  output logic [11:0]        length_mean_next,
  output logic               fresh,
  output logic               restart,
  output logic               reference_ok_next
);

  // fields as read
  logic [4:0]         write_ptr_last;
  logic [9:0]         age;
  logic               epoch_last;
  logic               stamp_last;
  logic               restart_last;
  logic [11:0]        length_mean;
  logic [10:0]        reference;
  logic signed [18:0] sum;
  logic [7:0]         count;
  logic               reference_ok;

  assign write_ptr_last = t0_row[36:32];
  assign age            = t0_row[46:37];
  assign epoch_last     = t0_row[47];
  assign stamp_last     = t0_row[48];
  assign restart_last   = t0_row[49];
  assign length_mean    = t0_row[61:50];
  assign reference      = t1_row[26:16];
  assign sum            = t1_row[45:27];
  assign count          = t1_row[53:46];
  assign reference_ok   = t1_row[54];

  logic [10:0] step;
  logic [2:0]  length_less_one;
  logic        stamp_toggle;
  logic        restart_toggle;

  assign step            = transit[10:0];
  assign length_less_one = transit[13:11];
  assign stamp_toggle    = transit[14];
  assign restart_toggle  = transit[15];

  // commits since the last visit
  assign fresh    = write_ptr != write_ptr_last;
  assign age_next = fresh ? 10'd0 : (age == 10'd1023 ? age : age + 10'd1);

  // mean packet length in 1/256 slot, a step of 1/16 towards the last packet
  logic [11:0]        length_scaled;
  logic signed [12:0] length_error;

  assign length_scaled = {4'(length_less_one) + 4'd1, 8'd0};
  assign length_error  = $signed({1'b0, length_scaled}) - $signed({1'b0, length_mean});

  always_comb begin
    if (!fresh) begin
      length_mean_next = length_mean;
    end else if (length_mean == 12'd0) begin
      length_mean_next = length_scaled;
    end else begin
      length_mean_next = length_mean + 12'(length_error >>> 4);
    end
  end

  // deviation from the reference as read
  logic               restart_seen;
  logic               sample_seen;
  logic signed [10:0] difference;
  logic               rail;

  assign restart_seen = epoch != epoch_last || restart_toggle != restart_last;
  assign sample_seen  = stamp_toggle != stamp_last;
  assign difference   = step - reference;
  assign rail         = reference_ok && (difference >= 11'sd512 || difference <= -11'sd512);
  assign restart      = restart_seen || rail;
  assign deviation    = (reference_ok && !restart) ? difference[9:0] : 10'sd0;

  // reference acquisition, the mean of 256 samples
  logic signed [18:0] sum_added;
  logic [10:0]        reference_taken;
  logic [10:0]        reference_next;
  logic signed [18:0] sum_next;
  logic [7:0]         count_next;

  assign sum_added       = sum + 19'(difference);
  assign reference_taken = reference + sum_added[18:8];

  always_comb begin
    reference_next = reference;
    sum_next = sum;
    count_next = restart ? 8'd0 : count;
    reference_ok_next = reference_ok && !restart;
    if (sample_seen && !reference_ok_next) begin
      if (count_next == 8'd0) begin
        reference_next = step;
        sum_next = 19'sd0;
        count_next = 8'd1;
      end else if (count_next == 8'd255) begin
        reference_next = reference_taken;
        sum_next = 19'sd0;
        count_next = 8'd0;
        reference_ok_next = 1'b1;
      end else begin
        sum_next = sum_added;
        count_next = count + 8'd1;
      end
    end
  end

  // rows written back
  assign t0_next[36:32] = write_ptr;
  assign t0_next[46:37] = age_next;
  assign t0_next[47]    = epoch;
  assign t0_next[48]    = stamp_toggle;
  assign t0_next[49]    = restart_toggle;
  assign t0_next[61:50] = length_mean_next;
  assign t1_next[26:16] = reference_next;
  assign t1_next[45:27] = sum_next;
  assign t1_next[53:46] = count_next;
  assign t1_next[54]    = reference_ok_next;

endmodule
