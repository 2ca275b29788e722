module mfr_snapshot_buffer
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic flush,

  input  logic snap_start,
  input  logic snap_we,
  input  logic [4:0] snap_channel,
  input  logic [31:0] snap_wdata,
  input  logic snap_commit,
  input  logic snap_error,
  input  logic snap_abort,
  output logic snap_slot_free,
  output logic swap_due,

  output logic drain_ready,
  input  logic seq_start,
  output logic drain_error,
  input  logic rd_en,
  input  logic [4:0] rd_channel,
  input  logic last_read_ahead,
  output logic [31:0] rd_data,

  input  mbist_bus_t bist,
  output logic [1:0] bist_fail
);

  logic fill_bank;
  logic [4:0] fill_count;
  logic fill_open;
  logic [4:0] drain_left;
  logic [3:0] drain_slot;
  logic busy;
  logic last_read;
  logic [1:0][15:0] slot_error;

  logic drain_empty;
  logic drain_finishing;
  logic drain_done;
  logic fill_has_snapshot;
  logic fill_closed;
  logic swap;

  logic [1:0] bank_men;
  logic [1:0] bank_wen;
  logic [1:0] bank_ren;
  logic [8:0] bank_addr [2];
  logic [31:0] bank_dout [2];
  logic [31:0] capture [2];
  logic [1:0] bank_read;
  logic [1:0] capture_clk;
  logic read_bank_1;
  logic read_bank_2;
  logic counts_clk;
  logic flags_clk;

  // swap rule
  assign drain_empty = !busy && drain_left == 5'd0;
  assign drain_finishing = drain_left == 5'd1 && (last_read_ahead || last_read);
  assign drain_done = drain_empty || (last_read && drain_left == 5'd1);
  assign fill_has_snapshot = fill_count != 5'd0 || snap_commit;
  assign fill_closed = !fill_open || snap_commit || snap_abort;
  assign swap = drain_done && fill_has_snapshot && fill_closed;

  assign swap_due = fill_count != 5'd0 && (drain_empty || drain_finishing);
  assign snap_slot_free = fill_count != 5'(SNAPSHOT_SLOTS);
  assign drain_ready = !busy && drain_left != 5'd0;

  // last read of the current snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_read <= 1'b0;
    end else begin
      last_read <= last_read_ahead && !flush;
    end
  end

  // bank roles and counts, clocked at the events that move them
  mfr_clock_gate u_counts_gate (
    .clk(clk),
    .enable(flush || swap || snap_start || snap_commit || snap_abort || seq_start || last_read),
    .test_enable(test_enable),
    .gated_clk(counts_clk)
  );

  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_count <= '0;
      fill_open <= 1'b0;
      drain_left <= '0;
      drain_slot <= '0;
      busy <= 1'b0;
    end else if (flush) begin
      fill_count <= '0;
      fill_open <= 1'b0;
      drain_left <= '0;
      drain_slot <= '0;
      busy <= 1'b0;
    end else begin
      fill_open <= snap_start || (fill_open && !snap_commit && !snap_abort);
      busy <= seq_start || (busy && !last_read);
      if (swap) begin
        fill_bank <= !fill_bank;
        fill_count <= '0;
        drain_left <= fill_count + 5'(snap_commit);
        drain_slot <= '0;
      end else begin
        fill_count <= fill_count + 5'(snap_commit);
        if (last_read) begin
          drain_left <= drain_left - 5'd1;
          drain_slot <= drain_slot + 4'd1;
        end
      end
    end
  end

  // ingress error flag of each slot, taken at commit
  mfr_clock_gate u_flags_gate (
    .clk(clk),
    .enable(snap_commit),
    .test_enable(test_enable),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_error <= '0;
    end else begin
      slot_error[fill_bank][fill_count[3:0]] <= snap_error;
    end
  end

  assign drain_error = slot_error[!fill_bank][drain_slot];

  // macro ports, the fill bank is written and the drain bank read
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (fill_bank == b[0]) begin
        bank_men[b] = snap_we;
        bank_wen[b] = 1'b1;
        bank_ren[b] = 1'b0;
        bank_addr[b] = {fill_count[3:0], snap_channel};
      end else begin
        bank_men[b] = rd_en;
        bank_wen[b] = 1'b0;
        bank_ren[b] = 1'b1;
        bank_addr[b] = {drain_slot, rd_channel};
      end
    end
  end

  mfr_sram #(
    .GROUP(mbist_group_of(0))
  ) u_sram_0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(snap_wdata),
    .dout(bank_dout[0]),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  mfr_sram #(
    .GROUP(mbist_group_of(1))
  ) u_sram_1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(snap_wdata),
    .dout(bank_dout[1]),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  // read data capture
  // Each capture register is clocked only in the cycle after a read of its
  // bank, because the path from the macro output leaves no room for a load mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= bank_men & bank_ren;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_capture
    mfr_clock_gate u_capture_gate (
      .clk(clk),
      .enable(bank_read[b]),
      .test_enable(test_enable),
      .gated_clk(capture_clk[b])
    );

    logic [31:0] data;

    always_ff @(posedge capture_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= bank_dout[b];
      end
    end

    assign capture[b] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_1 <= 1'b0;
      read_bank_2 <= 1'b0;
    end else begin
      read_bank_1 <= !fill_bank;
      read_bank_2 <= read_bank_1;
    end
  end

  assign rd_data = capture[read_bank_2];

endmodule
