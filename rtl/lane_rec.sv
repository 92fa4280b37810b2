// Lane record FIFO

module lane_rec
  import vld_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_clear,
  // from the parser
  input  logic        in_valid,
  input  lane_rec_t   in_rec,
  input  logic [5:0]  in_take,
  output logic        in_ready,
  // macroblock fields from coef_vld, one cycle after the record
  input  logic [16:0] mb_max_level,
  input  logic        mb_run_fault,
  // to the record arbiter, which grants from a register one cycle ahead
  output logic        rec_valid,
  output logic        rec_valid_next,
  output lane_rec_t   rec,
  input  logic        rec_ready,
  // picture count of the last record written
  output logic [19:0] picture_count
);

  // entry register, and three entries behind the output register
  logic        entry_valid_q;
  lane_rec_t   entry_q;
  logic [5:0]  entry_take_q;
  logic [16:0] entry_bits;
  lane_rec_t   entry;
  lane_rec_t   store_q [3];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [1:0]  count_q;

  logic        push;
  logic        pop;
  logic        load_output;
  logic        store_write;
  logic        store_read;
  logic        fifo_empty;

  // Register every record on entry
  // The parser forms a record in the cycle of its last codeword, and coef_vld
  // gives that codeword's level one cycle later. A record is taken only when the
  // store has room for it beside the one in the entry register, so the entry
  // register never waits.
  assign in_ready = count_q == 2'd0 || count_q == 2'd1 || (count_q == 2'd2 && !entry_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else if (lane_clear) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= in_valid && in_ready;
    end
  end

  // The entry register takes the input whether or not it is valid, because the
  // parser's valid arrives late in the cycle.
  always_ff @(posedge clk) begin
    entry_q <= in_rec;
    entry_take_q <= in_take;
  end

  // Add the last codeword's length to the macroblock bits, saturating
  assign entry_bits = {1'b0, entry_q.mb_bits} + {11'd0, entry_take_q};

  // fill in the macroblock's largest level and run fault
  always_comb begin
    entry = entry_q;
    entry.mb_bits = entry_bits[16] ? 16'hFFFF : entry_bits[15:0];
    if (entry_q.kind == REC_MB) begin
      entry.max_level = mb_max_level;
      entry.run_fault = mb_run_fault;
    end
  end

  assign push = entry_valid_q;
  assign pop = rec_valid && rec_ready;

  // refill the output register from the store, or straight from the input
  assign load_output = !rec_valid || pop;
  assign store_read = load_output && count_q != 2'd0;
  assign store_write = push && !(load_output && count_q == 2'd0);

  // Tell the arbiter what the output register holds in the next cycle
  // rec_ready is the arbiter's grant register, so this stays a few gates deep.
  assign rec_valid_next = !lane_clear && (load_output ? (store_read || push) : rec_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= rec_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      rec <= store_q[head_q];
    end else if (load_output) begin
      rec <= entry;
    end
  end

  // advance the store pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else if (lane_clear) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (store_write) begin
        tail_q <= (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;
      end
      if (store_read) begin
        head_q <= (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
      end
      count_q <= count_q + {1'b0, store_write} - {1'b0, store_read};
    end
  end

  always_ff @(posedge clk) begin
    if (count_q != 2'd3) begin
      store_q[tail_q] <= entry;
    end
  end

  // Follow the parser's picture count through its records, which carry the
  // count from the slice header that raised it.
  // Take the parser's own count once the FIFO is empty, because a slice skipped
  // without an event still counts a picture but gives no record.
  assign fifo_empty = !entry_valid_q && count_q == 2'd0 && !rec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_count <= '0;
    end else if (lane_clear) begin
      picture_count <= '0;
    end else if (push) begin
      picture_count <= entry_q.pic_count;
    end else if (fifo_empty) begin
      picture_count <= in_rec.pic_count;
    end
  end

endmodule
