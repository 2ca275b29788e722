module mfr_result_fifo
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic flush,

  input  logic seq_start,
  output logic credit_ok,
  input  logic snap_commit,
  output logic outstanding_zero,
  input  logic result_valid,
  input  result_t result,
  output logic results_pending,

  output logic [63:0] m_axis_tdata,
  output logic [7:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready
);

  localparam int DEPTH = 4;

  result_t entries [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] in_flight;
  logic [5:0] outstanding;

  logic push;
  logic pop;
  logic load;
  result_t head;
  result_t out_entry;
  logic [DEPTH-1:0] entry_clk;

  // credits
  // A credit is held from seq_start until its result leaves the queue for the
  // output register. A flush drops the results still in flight and keeps the queued ones.
  assign credit_ok = 4'(count) + 4'(in_flight) < 4'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (flush) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(seq_start) - 3'(result_valid);
    end
  end

  // committed snapshots without a result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 6'(snap_commit) - 6'(result_valid);
    end
  end

  assign outstanding_zero = outstanding == 6'd0;

  // queue
  assign push = result_valid;
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  // each entry is clocked only by the write into it
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    mfr_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk[i])
    );

    result_t entry;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= result;
      end
    end

    assign entries[i] = entry;
  end

  // m_axis_tready comes late and goes straight to the load enable and the read side
  assign load = !m_axis_tvalid || m_axis_tready;
  assign pop = load && count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= count != 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_entry <= '0;
    end else if (pop) begin
      out_entry <= head;
    end
  end

  assign m_axis_tdata[POWER_W-1:0] = out_entry.power;
  assign m_axis_tdata[54:49] = out_entry.angle;
  assign m_axis_tdata[57:55] = out_entry.velocity;
  assign m_axis_tdata[FLAG_BELOW_THRESHOLD] = out_entry.below_threshold;
  assign m_axis_tdata[FLAG_TIE] = out_entry.tie;
  assign m_axis_tdata[FLAG_NOT_LOADED] = out_entry.not_loaded;
  assign m_axis_tdata[FLAG_INGRESS_ERROR] = out_entry.ingress_error;
  assign m_axis_tdata[63:62] = 2'b00;
  assign m_axis_tuser = out_entry.tag;
  assign m_axis_tlast = 1'b1;

  // status for the test access port, registered before its synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_pending <= 1'b0;
    end else begin
      results_pending <= m_axis_tvalid || count != 3'd0 || outstanding != 6'd0;
    end
  end

endmodule
