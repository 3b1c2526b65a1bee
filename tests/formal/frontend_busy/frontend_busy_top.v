// Property bench of one side of smj_pipe: a front end and its queue, wired as the pipe wires them.
//
// What is proved, by k-induction, for every reachable state after the first reset:
// - equality: the queue's count of reserved credits equals the credits outstanding at the sender, plus the
//   credit being returned, plus the credits in the return delay line, plus the beats held in the front end
//   (group_valid, range_valid, beat_done);
// - errors: err_order and err_index of the front end imply group_valid;
// - front_end_held: the front end's busy output implies the queue's busy output.
//
// Why it matters: the pipe's clock-gate enable follows the OR of its blocks' busy outputs, the front end's
// and the queue's of each side among them. Since the front end's busy implies the queue's, the front end's
// busy term never changes that OR: the pipe's clock-gate enable does not depend on it, and a change of that
// term alone (its group_valid, range_valid and beat_done part held at 0) alters no output of the pipe.
// The equality and the error implication are the invariant that makes the third property inductive.
//
// The probe copies smj_frontend_probe and smj_queue_probe are the RTL modules with the named internal
// signals brought out as extra ports; they are made from the RTL at run time. Both blocks run on one clock,
// as the pipe's gated clock moves both or neither. The queue's enable, the sender's beats and their fields,
// the merger's dequeues and job pops are free inputs; the register file's contents start unknown.
module frontend_busy_top (
  input         clk,
  input         rst,
  input         en,
  input         beat_in,
  input         beat_last,
  input [2:0]   beat_cnt,
  input [127:0] beat_data,
  input [3:0]   deq,
  input         job_pop
);

  wire         beat_ok;
  wire         err_credit;
  wire         credit;
  wire [7:0]   ent_valid;
  wire [639:0] ent_data;
  wire         col_valid;
  wire [24:0]  col_count;
  wire         beat_done;
  wire         err_order;
  wire         err_index;
  wire         frontend_busy;
  wire         group_valid;
  wire         range_valid;
  wire [3:0]   head_valid;
  wire [3:0]   head_marker;
  wire [319:0] head_data;
  wire [3:0]   refill_max;
  wire         queue_busy;
  wire [4:0]   reservations;
  wire [4:0]   outstanding;
  wire [5:0]   credit_delay;

  smj_frontend_probe u_frontend (
    .clk               (clk),
    .rst               (rst),
    .beat_valid        (beat_ok),
    .beat_last         (beat_last),
    .beat_cnt          (beat_cnt),
    .beat_data         (beat_data),
    .ent_valid         (ent_valid),
    .ent_data          (ent_data),
    .col_valid         (col_valid),
    .col_count         (col_count),
    .beat_done         (beat_done),
    .err_order         (err_order),
    .err_index         (err_index),
    .busy              (frontend_busy),
    .probe_group_valid (group_valid),
    .probe_range_valid (range_valid)
  );

  // the queue's default credit loop of 7 cycles, the pipe's
  smj_queue_probe u_queue (
    .clk                (clk),
    .rst                (rst),
    .en                 (en),
    .beat_in            (beat_in),
    .beat_ok            (beat_ok),
    .err_credit         (err_credit),
    .credit             (credit),
    .ent_valid          (ent_valid),
    .ent_data           (ent_data),
    .col_valid          (col_valid),
    .col_count          (col_count),
    .beat_done          (beat_done),
    .deq                (deq),
    .job_pop            (job_pop),
    .head_valid         (head_valid),
    .head_marker        (head_marker),
    .head_data          (head_data),
    .refill_max         (refill_max),
    .busy               (queue_busy),
    .probe_reservations (reservations),
    .probe_outstanding  (outstanding),
    .probe_credit_delay (credit_delay)
  );

  // credits accounted for outside the queue's reservation count
  wire [6:0] accounted;
  assign accounted = {2'b0, outstanding} + credit + credit_delay[0] + credit_delay[1] + credit_delay[2] + credit_delay[3] + credit_delay[4] + credit_delay[5] + group_valid + range_valid + beat_done;

  // reset in the first cycle; the properties hold from the first cycle after a reset
  reg started = 1'b0;
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(*) begin
    if (!started) begin
      assume (rst);
    end
  end

  always @(*) begin
    if (reset_seen && !rst) begin
      equality: assert ({2'b0, reservations} == accounted);
      errors: assert (!(err_order || err_index) || group_valid);
      front_end_held: assert (!frontend_busy || queue_busy);
    end
  end

endmodule
