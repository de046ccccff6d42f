// ============================================================================
// bev_evidence.sv    Band sums, evidence grid update and roll
// ============================================================================

module bev_evidence (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frame_start,
  input  logic [6:0]        frame_bands,
  input  logic [7:0]        decay,
  input  logic              move_valid,
  input  logic signed [7:0] move_row,
  input  logic signed [8:0] move_col,
  input  logic              lf_valid,
  input  logic [7:0]        lf_col,
  input  logic [9:0]        lf_row,
  input  logic [10:0]       lf_pair,
  input  logic              flush_start,
  output logic              flush_done,
  output logic              ev_valid,
  output logic [5:0]        ev_row,
  output logic [4:0]        ev_col,
  output logic [63:0]       ev_data,
  output logic [5:0]        base_row,
  output logic [7:0]        base_col
);

  localparam int FIFO_DEPTH = 4;

  // ==========================================================================
  // Band partial sums
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Pair register
  // --------------------------------------------------------------------------

  // The partial-sum macro reads in even cycles and writes in odd cycles. Pairs
  // come at most every second cycle, so one register holds a pair until the
  // next even cycle.

  logic        slot_odd;
  logic        pair_valid;
  logic [7:0]  pair_col;
  logic [10:0] pair_value;
  logic        pair_first;
  logic        pair_finish;
  logic        pair_take;
  logic        feed_valid;
  logic [7:0]  feed_col;

  assign pair_take = pair_valid && !slot_odd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_odd    <= 1'b0;
      pair_valid  <= 1'b0;
      pair_first  <= 1'b0;
      pair_finish <= 1'b0;
    end else begin
      slot_odd <= !slot_odd;

      if (lf_valid || feed_valid)
        pair_valid <= 1'b1;
      else if (pair_take)
        pair_valid <= 1'b0;

      // A finished sum is read in the first row of every band but band 0, and
      // in the flush, which feeds zero pairs to read out the last band.
      if (lf_valid) begin
        pair_first  <= (lf_row[3:0] == 4'd0);
        pair_finish <= (lf_row[3:0] == 4'd0) && (lf_row[9:4] != 6'd0);
      end else if (feed_valid) begin
        pair_first  <= 1'b1;
        pair_finish <= 1'b1;
      end

      assert (!(lf_valid && pair_valid && !pair_take));
    end

  always_ff @(posedge clk)
    if (lf_valid) begin
      pair_col   <= lf_col;
      pair_value <= lf_pair;
    end else if (feed_valid) begin
      pair_col   <= feed_col;
      pair_value <= 11'd0;
    end

  // --------------------------------------------------------------------------
  // Read, add and write back
  // --------------------------------------------------------------------------

  logic        read_valid;
  logic [7:0]  read_col;
  logic [10:0] read_pair;
  logic        read_first;
  logic        read_finish;

  logic        add_valid;
  logic [7:0]  add_col;
  logic [10:0] add_pair;
  logic        add_first;
  logic        add_finish;

  logic        write_valid;
  logic [7:0]  write_col;
  logic [14:0] write_sum;

  // A band sum needs 15 bits, the upper bits of the word stay zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] partial_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] partial_q;
  logic [8:0]  partial_rounded;
  logic [7:0]  observation;
  logic        observation_push;

  sram_1p_256x32 u_partial (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (pair_take || write_valid),
    .we      (write_valid),
    .addr    (write_valid ? write_col : pair_col),
    .wdata   ({17'd0, write_sum}),
    .wmask   ({32{1'b1}}),
    .rdata   (partial_rdata)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_first  <= 1'b0;
      read_finish <= 1'b0;
      add_valid   <= 1'b0;
      add_first   <= 1'b0;
      add_finish  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= pair_take;
      read_first  <= pair_first;
      read_finish <= pair_finish;
      add_valid   <= read_valid;
      add_first   <= read_first;
      add_finish  <= read_finish;
      write_valid <= add_valid;

      assert (!(pair_take && write_valid));
    end

  // Capture flop behind the macro output
  always_ff @(posedge clk)
    partial_q <= partial_rdata[14:0];

  always_ff @(posedge clk) begin
    read_col  <= pair_col;
    read_pair <= pair_value;
    add_col   <= read_col;
    add_pair  <= read_pair;
    write_col <= add_col;
    if (add_first)
      write_sum <= 15'(add_pair);
    else
      write_sum <= partial_q + 15'(add_pair);
  end

  // Observation of a finished band sum
  assign partial_rounded  = 9'((16'(partial_q) + 16'd64) >> 7);
  assign observation      = partial_rounded[8] ? 8'd255 : partial_rounded[7:0];
  assign observation_push = add_valid && add_finish;

  // --------------------------------------------------------------------------
  // Observation FIFO
  // --------------------------------------------------------------------------

  logic [7:0] fifo_entry [FIFO_DEPTH];
  logic [1:0] fifo_write_ptr;
  logic [1:0] fifo_read_ptr;
  logic [2:0] fifo_count;
  logic       fifo_pop;
  logic [7:0] fifo_head;

  assign fifo_head = fifo_entry[fifo_read_ptr];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr  <= 2'd0;
      fifo_count     <= 3'd0;
    end else begin
      if (observation_push)
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      if (fifo_pop)
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      if (observation_push && !fifo_pop)
        fifo_count <= fifo_count + 3'd1;
      else if (fifo_pop && !observation_push)
        fifo_count <= fifo_count - 3'd1;

      assert (!(observation_push && !fifo_pop && fifo_count == 3'(FIFO_DEPTH)));
    end

  always_ff @(posedge clk)
    if (observation_push)
      fifo_entry[fifo_write_ptr] <= observation;

  // ==========================================================================
  // Roll
  // ==========================================================================

  // The move is added to the base offsets. Logical rows that enter the grid
  // lose their row-valid bit in a 64-cycle sweep, which ends long before the
  // first band update of the frame. Entering columns are masked per cell.

  logic signed [8:0] column_move;
  logic signed [7:0] row_move;
  logic              sweep_busy;
  logic [5:0]        sweep_row;
  logic signed [8:0] sweep_shifted;
  logic              sweep_enter;
  logic [5:0]        sweep_phys;
  logic [63:0]       row_valid;
  logic              row_start;
  logic [5:0]        start_phys;
  logic              row_busy;

  assign sweep_shifted = $signed({3'd0, sweep_row}) + 9'(row_move);
  assign sweep_enter   = (sweep_shifted < 9'sd0) || (sweep_shifted > 9'sd63);
  assign sweep_phys    = sweep_row + base_row;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      base_row    <= 6'd0;
      base_col    <= 8'd0;
      column_move <= 9'sd0;
      row_move    <= 8'sd0;
      sweep_busy  <= 1'b0;
      sweep_row   <= 6'd0;
      row_valid   <= 64'd0;
    end else begin
      if (move_valid) begin
        base_row    <= base_row + 6'(move_row);
        base_col    <= base_col + 8'(move_col);
        column_move <= move_col;
        row_move    <= move_row;
        sweep_busy  <= 1'b1;
        sweep_row   <= 6'd0;
      end else begin
        if (frame_start)
          column_move <= 9'sd0;
        if (sweep_busy) begin
          sweep_row <= sweep_row + 6'd1;
          if (sweep_row == 6'd63)
            sweep_busy <= 1'b0;
        end
      end

      if (sweep_busy && sweep_enter)
        row_valid[sweep_phys] <= 1'b0;
      if (row_start)
        row_valid[start_phys] <= 1'b1;

      assert (!(move_valid && row_busy));
      assert (!(sweep_busy && row_start));
    end

  // ==========================================================================
  // Row sequencing and flush
  // ==========================================================================

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_FEED,
    FLUSH_ZERO
  } flush_t;

  flush_t     flush_state;
  logic [6:0] next_row;
  logic       row_zero;
  logic [5:0] row_logical;
  logic [5:0] row_phys;
  logic       row_ok;
  logic       row_done;
  logic       start_fifo_row;
  logic       start_zero_row;
  logic       sums_idle;

  logic [8:0] cell_index;
  logic [5:0] fetch_index;
  logic       c1_valid;
  logic       c1_last;
  logic       c2_valid;
  logic       c2_last;
  logic       write_pending;

  assign start_phys     = next_row[5:0] + base_row;
  assign start_fifo_row = !row_busy && (fifo_count != 3'd0) && !next_row[6];
  assign start_zero_row = !row_busy && (flush_state == FLUSH_ZERO) && (fifo_count == 3'd0)
                          && (next_row >= frame_bands) && !next_row[6];
  assign row_start      = start_fifo_row || start_zero_row;
  assign row_done       = row_busy && cell_index[8] && !c1_valid && !c2_valid && !write_pending;
  assign sums_idle      = !pair_valid && !read_valid && !add_valid && !write_valid;
  assign feed_valid     = (flush_state == FLUSH_FEED) && !pair_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_done  <= 1'b0;
      feed_col    <= 8'd0;
      next_row    <= 7'd0;
      row_busy    <= 1'b0;
      row_zero    <= 1'b0;
      row_logical <= 6'd0;
      row_phys    <= 6'd0;
      row_ok      <= 1'b0;
    end else begin
      flush_done <= 1'b0;

      case (flush_state)
        FLUSH_IDLE:
          if (flush_start)
            flush_state <= FLUSH_WAIT;
        FLUSH_WAIT:
          if (sums_idle && !row_busy && fifo_count == 3'd0) begin
            flush_state <= FLUSH_FEED;
            feed_col    <= 8'd0;
          end
        FLUSH_FEED:
          if (feed_valid) begin
            feed_col <= feed_col + 8'd1;
            if (feed_col == 8'd255)
              flush_state <= FLUSH_ZERO;
          end
        FLUSH_ZERO:
          if (next_row[6] && !row_busy) begin
            flush_state <= FLUSH_IDLE;
            flush_done  <= 1'b1;
          end
        default:
          flush_state <= FLUSH_IDLE;
      endcase

      if (frame_start)
        next_row <= 7'd0;
      else if (row_done)
        next_row <= next_row + 7'd1;

      if (row_start) begin
        row_busy    <= 1'b1;
        row_zero    <= start_zero_row;
        row_logical <= next_row[5:0];
        row_phys    <= start_phys;
        row_ok      <= row_valid[start_phys];
      end else if (row_done) begin
        row_busy <= 1'b0;
      end

      assert (!(lf_valid && flush_state != FLUSH_IDLE));
      assert (!(frame_start && (row_busy || flush_state != FLUSH_IDLE)));
    end

  // ==========================================================================
  // Grid access
  // ==========================================================================

  // A logical row starts at physical cell base_col, so with base_col not a
  // multiple of 8 the row touches 33 physical words, the first and the last
  // being the same word. Writes carry byte masks, so the two halves of that
  // word never overwrite each other.

  logic        grid_clk;
  logic [5:0]  word_total;
  logic [4:0]  fetch_word;
  logic [1:0]  queue_count;
  logic [1:0]  read_pending;
  logic        queue_head;
  logic [63:0] queue_word [2];
  logic [63:0] head_word;
  logic        want_read;
  logic        grant_read;
  logic        grant_write;
  logic        after_read;
  logic        word_accept;
  logic        word_pop;
  logic [8:0]  grid_addr;
  logic [63:0] grid_rdata  [4];
  logic [3:0]  grid_rvalid;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [7:0]  write_mask;
  logic [63:0] write_bitmask;

  clock_gate u_grid_clock_gate (
    .clk         (clk),
    .enable      (row_busy),
    .test_enable (scan_en),
    .gclk        (grid_clk)
  );

  assign word_total  = (base_col[2:0] != 3'd0) ? 6'd33 : 6'd32;
  assign fetch_word  = base_col[7:3] + fetch_index[4:0];
  assign want_read   = row_busy && (fetch_index < word_total) && (3'(queue_count) + 3'(read_pending) < 3'd2);
  assign grant_write = write_pending && !after_read;
  assign grant_read  = want_read && !after_read && !write_pending;
  assign grid_addr   = grant_write ? write_addr : {row_phys[3:0], fetch_word};
  assign word_accept = grid_rvalid[row_phys[5:4]] && (read_pending != 2'd0);
  assign head_word   = queue_word[queue_head];

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
    assign write_bitmask[8*byte_index +: 8] = {8{write_mask[byte_index]}};
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_grid
    sram_1p_512x64 u_grid (
      .clk     (clk),
      .scan_en (scan_en),
      .en      ((grant_read || grant_write) && row_phys[5:4] == 2'(macro)),
      .we      (grant_write),
      .addr    (grid_addr),
      .wdata   (write_data),
      .wmask   (write_bitmask),
      .rdata   (grid_rdata[macro]),
      .rvalid  (grid_rvalid[macro])
    );
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      after_read   <= 1'b0;
      fetch_index  <= 6'd0;
      queue_count  <= 2'd0;
      read_pending <= 2'd0;
      queue_head   <= 1'b0;
    end else begin
      after_read <= grant_read;

      if (row_start)
        fetch_index <= 6'd0;
      else if (grant_read)
        fetch_index <= fetch_index + 6'd1;

      if (grant_read && !word_accept)
        read_pending <= read_pending + 2'd1;
      else if (word_accept && !grant_read)
        read_pending <= read_pending - 2'd1;

      if (word_accept && !word_pop)
        queue_count <= queue_count + 2'd1;
      else if (word_pop && !word_accept)
        queue_count <= queue_count - 2'd1;

      if (word_pop)
        queue_head <= !queue_head;
    end

  always_ff @(posedge grid_clk)
    if (word_accept)
      queue_word[queue_head ^ queue_count[0]] <= grid_rdata[row_phys[5:4]];

  // ==========================================================================
  // Cell update
  // ==========================================================================

  // Cells go through one at a time in logical order: select the old value,
  // decay it, add the observation, then collect the result twice, by physical
  // word for the write and by logical word for the evidence port.

  logic [7:0]        cell_phys;
  logic [2:0]        cell_byte;
  logic              cell_last;
  logic signed [9:0] cell_shifted;
  logic              cell_enter;
  logic              cell_obs_ready;
  logic              cell_issue;
  logic              completion_busy;

  assign cell_phys       = cell_index[7:0] + base_col;
  assign cell_byte       = cell_phys[2:0];
  assign cell_last       = (cell_byte == 3'd7) || (cell_index[7:0] == 8'd255);
  assign cell_shifted    = $signed({2'd0, cell_index[7:0]}) + 10'(column_move);
  assign cell_enter      = (cell_shifted < 10'sd0) || (cell_shifted > 10'sd255);
  assign cell_obs_ready  = row_zero || (fifo_count != 3'd0);
  assign completion_busy = (c1_valid && c1_last) || (c2_valid && c2_last) || write_pending;
  assign cell_issue      = row_busy && !cell_index[8] && cell_obs_ready && (queue_count != 2'd0)
                           && !(cell_last && completion_busy);
  assign word_pop        = cell_issue && cell_last;
  assign fifo_pop        = cell_issue && !row_zero;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cell_index <= 9'd0;
    else if (row_start)
      cell_index <= 9'd0;
    else if (cell_issue)
      cell_index <= cell_index + 9'd1;

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------

  logic [7:0]  c1_old;
  logic [7:0]  c1_obs;
  logic [2:0]  c1_byte;
  logic [4:0]  c1_word;
  logic [7:0]  c1_cell;
  logic [7:0]  c1_decayed;

  logic [7:0]  c2_decayed;
  logic [7:0]  c2_obs;
  logic [2:0]  c2_byte;
  logic [4:0]  c2_word;
  logic [7:0]  c2_cell;
  logic [8:0]  c2_sum;
  logic [7:0]  c2_new;

  assign c1_decayed = 8'((16'(c1_old) * 16'(decay) + 16'd128) >> 8);
  assign c2_sum     = 9'(c2_decayed) + 9'(c2_obs);
  assign c2_new     = c2_sum[8] ? 8'd255 : c2_sum[7:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_last  <= 1'b0;
      c2_valid <= 1'b0;
      c2_last  <= 1'b0;
    end else begin
      c1_valid <= cell_issue;
      c1_last  <= cell_issue && cell_last;
      c2_valid <= c1_valid;
      c2_last  <= c1_last;
    end

  always_ff @(posedge grid_clk) begin
    if (cell_issue) begin
      c1_old  <= (row_ok && !cell_enter) ? head_word[8*cell_byte +: 8] : 8'd0;
      c1_obs  <= row_zero ? 8'd0 : fifo_head;
      c1_byte <= cell_byte;
      c1_word <= cell_phys[7:3];
      c1_cell <= cell_index[7:0];
    end

    if (c1_valid) begin
      c2_decayed <= c1_decayed;
      c2_obs     <= c1_obs;
      c2_byte    <= c1_byte;
      c2_word    <= c1_word;
      c2_cell    <= c1_cell;
    end
  end

  // --------------------------------------------------------------------------
  // Physical word write
  // --------------------------------------------------------------------------

  logic [63:0] word_data;
  logic [7:0]  word_mask;
  logic [63:0] word_merged;

  always_comb begin
    word_merged = word_data;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      if (c2_byte == 3'(byte_index))
        word_merged[8*byte_index +: 8] = c2_new;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_pending <= 1'b0;
    else if (c2_valid && c2_last)
      write_pending <= 1'b1;
    else if (grant_write)
      write_pending <= 1'b0;

  always_ff @(posedge grid_clk or negedge rst_n)
    if (!rst_n)
      word_mask <= 8'd0;
    else if (c2_valid)
      word_mask <= c2_last ? 8'd0 : (word_mask | (8'd1 << c2_byte));

  always_ff @(posedge grid_clk)
    if (c2_valid) begin
      word_data <= word_merged;
      if (c2_last) begin
        write_data <= word_merged;
        write_mask <= word_mask | (8'd1 << c2_byte);
        write_addr <= {row_phys[3:0], c2_word};
      end
    end

  // --------------------------------------------------------------------------
  // Evidence port
  // --------------------------------------------------------------------------

  logic [55:0] collect;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_row   <= 6'd0;
      ev_col   <= 5'd0;
    end else begin
      ev_valid <= c2_valid && (c2_cell[2:0] == 3'd7);
      if (c2_valid && c2_cell[2:0] == 3'd7) begin
        ev_row <= row_logical;
        ev_col <= c2_cell[7:3];
      end
    end

  always_ff @(posedge grid_clk or negedge rst_n)
    if (!rst_n)
      ev_data <= 64'd0;
    else if (c2_valid && c2_cell[2:0] == 3'd7)
      ev_data <= {c2_new, collect};

  always_ff @(posedge grid_clk)
    for (int byte_index = 0; byte_index < 7; byte_index++)
      if (c2_valid && c2_cell[2:0] == 3'(byte_index))
        collect[8*byte_index +: 8] <= c2_new;

endmodule
