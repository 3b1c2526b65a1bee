module kaval_smj_sender (
  input  logic         clk,
  input  logic         judge,
  input  logic         ready,
  input  logic         credit,
  input  logic         hold,
  input  logic         restart,
  input  logic         junk,
  input  logic [131:0] beat,
  output logic [31:0]  index,
  output logic         done,
  output logic         valid,
  output logic         last,
  output logic [2:0]   cnt,
  output logic [127:0] data,
  output logic [31:0]  credits,
  output logic [31:0]  credit_pulses,
  output logic [31:0]  failures
);

  localparam int INITIAL_CREDITS = 16;

  logic [31:0] available;
  logic [31:0] junk_word;

  assign done = &beat;

  initial begin
    index = 0;
    valid = 1'b0;
    last = 1'b0;
    cnt = 3'd0;
    data = '0;
    credits = 0;
    credit_pulses = 0;
    failures = 0;
    junk_word = 32'h1234_5678;
  end

  always @(posedge clk) begin
    available = credits + {31'd0, credit};
    valid <= 1'b0;
    last <= 1'b0;
    cnt <= 3'd0;
    data <= '0;
    credit_pulses <= credit_pulses + {31'd0, credit};

    if (judge && credit && !ready) begin
      $display("FAIL sender: credit pulse while ready is low at %0t", $time);
      failures <= failures + 1;
    end

    if (judge && available > INITIAL_CREDITS) begin
      $display("FAIL sender: credit count %0d above %0d at %0t", available, INITIAL_CREDITS, $time);
      failures <= failures + 1;
    end

    // junk beats while the block is in reset must be ignored
    if (restart) begin
      index <= 0;
      credits <= 0;
    end else if (!ready) begin
      credits <= 0;
      if (junk) begin
        junk_word = {junk_word[30:0], junk_word[31] ^ junk_word[21] ^ junk_word[1] ^ junk_word[0]};
        valid <= 1'b1;
        last <= junk_word[3];
        cnt <= 3'd4;
        data <= {4{junk_word}};
      end
    end else if (!hold && !done && available > 0) begin
      valid <= 1'b1;
      last <= beat[131];
      cnt <= beat[130:128];
      data <= beat[127:0];
      index <= index + 1;
      credits <= available - 1;
    end else begin
      credits <= available;
    end
  end

endmodule
