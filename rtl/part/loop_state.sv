module loop_state (
  // the taps, the integral and the sign extension of y are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        t0_row,
  input  logic [63:0]        t1_row,
  input  logic [63:0]        s0_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]        transit,
  input  logic [4:0]         write_ptr,
  input  logic               fill_empty,
  input  logic               trib_type,
  output logic [52:32]       t0_next,
  output logic [54:16]       t1_next,
  output logic signed [9:0]  deviation,
  output logic [9:0]         age_next,
  output logic [2:0]         longest_next,
  output logic               fresh,
  output logic               restart,
  output logic               reference_ok_next
);

  // fields as read
  logic [4:0]         write_ptr_last;
  logic [9:0]         age;
  logic [2:0]         longest_last;
  logic [10:0]        reference;
  logic signed [18:0] sum;
  logic [7:0]         count;
  logic               reference_ok;

  assign write_ptr_last = t0_row[36:32];
  assign age            = t0_row[46:37];
  assign longest_last   = t0_row[52:50];
  assign reference      = t1_row[26:16];
  assign sum            = t1_row[45:27];
  assign count          = t1_row[53:46];
  assign reference_ok   = t1_row[54];

  logic [10:0] step;
  logic [2:0]  length_less_one;
  logic        sample_seen;
  logic        restart_seen;

  assign step            = transit[10:0];
  assign length_less_one = transit[13:11];
  assign sample_seen     = transit[14];
  assign restart_seen    = transit[15];

  // commits since the last visit
  logic [9:0] age_count;

  assign fresh     = write_ptr != write_ptr_last;
  assign age_count = age == 10'd1023 ? age : age + 10'd1;
  assign age_next  = fresh ? 10'd0 : age_count;

  // longest packet since the last reference event, less one
  logic [2:0] longest_kept;

  assign longest_kept = restart_seen ? 3'd0 : longest_last;
  assign longest_next = (fresh && length_less_one > longest_kept) ? length_less_one : longest_kept;

  // A waiting tributary whose queue ran dry within a packet interval of its
  // last commit (32 or 40 visits a slot, compared in steps of 8) while its
  // last y was above 16 takes its reference anew, as at a rail. The longest
  // packet as read will do, since a reference event restarts anyway. y is
  // written as 22 bits sign-extended, so bits 52:32 and the sign decide.
  logic [3:0] longest;
  logic [5:0] interval_eighths;
  logic       output_high;
  logic       stuck;

  assign longest          = {1'b0, longest_last} + 4'd1;
  assign interval_eighths = {longest, 2'b00} + (trib_type ? {2'b00, longest} : 6'd0);
  assign output_high      = !s0_row[62] && (s0_row[52:37] != 16'd0 || (s0_row[36] && s0_row[35:32] != 4'd0));
  assign stuck            = reference_ok && !s0_row[63] && fill_empty && !fresh && output_high
                            && age_count[9:3] < {1'b0, interval_eighths};

  // deviation from the reference as read
  logic signed [10:0] difference;
  logic               rail;

  assign difference   = step - reference;
  assign rail         = reference_ok && (difference >= 11'sd512 || difference <= -11'sd512);
  assign restart      = restart_seen || rail || stuck;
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
    count_next = count;
    reference_ok_next = reference_ok;
    if (sample_seen && !reference_ok) begin
      if (count == 8'd0) begin
        reference_next = step;
        sum_next = 19'sd0;
        count_next = 8'd1;
      end else if (count == 8'd255) begin
        reference_next = reference_taken;
        sum_next = 19'sd0;
        count_next = 8'd0;
        reference_ok_next = 1'b1;
      end else begin
        sum_next = sum_added;
        count_next = count + 8'd1;
      end
    end

    // A restart selects last, because the rail and the stuck rule arrive
    // late. The visit's own sample then starts the acquisition.
    if (restart) begin
      reference_ok_next = 1'b0;
      if (sample_seen) begin
        reference_next = step;
        sum_next = 19'sd0;
        count_next = 8'd1;
      end else begin
        reference_next = reference;
        sum_next = sum;
        count_next = 8'd0;
      end
    end
  end

  // rows written back
  assign t0_next[36:32] = write_ptr;
  assign t0_next[46:37] = age_next;
  assign t0_next[49:47] = 3'd0;
  assign t0_next[52:50] = longest_next;
  assign t1_next[26:16] = reference_next;
  assign t1_next[45:27] = sum_next;
  assign t1_next[53:46] = count_next;
  assign t1_next[54]    = reference_ok_next;

endmodule
