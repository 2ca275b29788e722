module mfr_ingress
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic [31:0] s_axis_tdata,
  input  logic [7:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic snap_start,
  output logic snap_we,
  output logic [4:0] snap_channel,
  output logic [31:0] snap_wdata,
  output logic snap_commit,
  output logic snap_error,
  output logic snap_abort,
  input  logic snap_slot_free,
  input  logic swap_due,
  input  logic outstanding_zero,

  output logic cfg_we,
  output logic [1:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic steer_we,
  output logic [12:0] steer_addr,
  output logic [31:0] steer_wdata,
  output logic table_loaded,
  output logic error_event,

  input  logic mbist_hold
);

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_SNAPSHOT,
    PARSE_CONFIG,
    PARSE_STEERING,
    PARSE_SKIP
  } parse_state_t;

  localparam logic [12:0] STEER_END = 13'(STEER_WORDS);

  logic [31:0] beat_data;
  logic [7:0] beat_user;
  logic beat_last;
  logic beat_valid;
  logic beat_take;

  parse_state_t state;
  parse_state_t state_next;
  logic [12:0] address;
  logic address_high;
  logic [TAG_W-1:0] tag;

  logic [3:0] header_type;
  logic signature_ok;
  logic is_snapshot;
  logic is_config;
  logic is_steering;
  logic last_channel;
  logic config_in_range;
  logic steering_in_range;
  logic snapshot_blocked;
  logic write_blocked;
  logic header_blocked;

  logic start_next;
  logic write_snapshot_next;
  logic commit_next;
  logic abort_next;
  logic write_config_next;
  logic write_steering_next;
  logic error_next;

  logic [12:0] write_address;
  logic [31:0] write_data;
  logic [12:0] load_address;

  logic in_header;
  logic strobe_active;
  logic load_step;
  logic parser_clk;
  logic address_clk;
  logic header_clk;
  logic write_clk;
  logic load_clk;

  // input register and skid buffer
  mfr_skid_buffer #(
    .WIDTH(41)
  ) u_skid_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .hold(mbist_hold),
    .in_data({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .in_valid(s_axis_tvalid),
    .in_ready(s_axis_tready),
    .out_data({beat_last, beat_user, beat_data}),
    .out_valid(beat_valid),
    .out_take(beat_take)
  );

  // header decode
  assign header_type = beat_data[31:28];
  assign signature_ok = beat_data[27:24] == HEADER_SIGNATURE;
  assign is_snapshot = signature_ok && header_type == TYPE_SNAPSHOT;
  assign is_config = signature_ok && header_type == TYPE_CONFIG;
  assign is_steering = signature_ok && header_type == TYPE_STEERING;

  assign last_channel = address[4:0] == 5'd31;
  assign config_in_range = !address_high && address < 13'(CFG_REGISTERS);
  assign steering_in_range = !address_high && address < STEER_END;

  // header holds
  // A commit still in the output register has not reached the buffer or the
  // result FIFO yet, so their levels are one cycle stale and every header waits.
  assign snapshot_blocked = !snap_slot_free || swap_due || snap_commit;
  assign write_blocked = !outstanding_zero || snap_commit;

  always_comb begin
    header_blocked = 1'b0;
    if (state == PARSE_HEADER) begin
      if (is_snapshot) begin
        header_blocked = snapshot_blocked;
      end else if (is_config || is_steering) begin
        header_blocked = write_blocked;
      end
    end
  end

  assign beat_take = beat_valid && !mbist_hold && !header_blocked;

  // packet parser
  always_comb begin
    state_next = state;
    start_next = 1'b0;
    write_snapshot_next = 1'b0;
    commit_next = 1'b0;
    abort_next = 1'b0;
    write_config_next = 1'b0;
    write_steering_next = 1'b0;
    error_next = 1'b0;

    // a packet that MBIST cuts is skipped up to its tlast
    if (mbist_hold) begin
      if (state != PARSE_HEADER) begin
        state_next = PARSE_SKIP;
      end
    end else if (beat_take) begin
      case (state)
        PARSE_HEADER: begin
          if (is_snapshot) begin
            if (beat_last) begin
              error_next = 1'b1;
            end else begin
              start_next = 1'b1;
              state_next = PARSE_SNAPSHOT;
            end
          end else if (is_config) begin
            if (!beat_last) begin
              state_next = PARSE_CONFIG;
            end
          end else if (is_steering) begin
            if (!beat_last) begin
              state_next = PARSE_STEERING;
            end
          end else begin
            error_next = 1'b1;
            if (!beat_last) begin
              state_next = PARSE_SKIP;
            end
          end
        end

        PARSE_SNAPSHOT: begin
          if (beat_last != last_channel) begin
            abort_next = 1'b1;
            error_next = 1'b1;
            state_next = beat_last ? PARSE_HEADER : PARSE_SKIP;
          end else begin
            write_snapshot_next = 1'b1;
            if (beat_last) begin
              commit_next = 1'b1;
              state_next = PARSE_HEADER;
            end
          end
        end

        PARSE_CONFIG: begin
          if (config_in_range) begin
            write_config_next = 1'b1;
          end else begin
            error_next = 1'b1;
            state_next = PARSE_SKIP;
          end
          if (beat_last) begin
            state_next = PARSE_HEADER;
          end
        end

        PARSE_STEERING: begin
          if (steering_in_range) begin
            write_steering_next = 1'b1;
          end else begin
            error_next = 1'b1;
            state_next = PARSE_SKIP;
          end
          if (beat_last) begin
            state_next = PARSE_HEADER;
          end
        end

        default: begin
          if (beat_last) begin
            state_next = PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // parser state and write strobes
  // The gate stays open for the edge after a strobe, which takes it back to 0.
  assign strobe_active = snap_we || snap_commit || snap_abort || cfg_we || steer_we || error_event;

  mfr_clock_gate u_parser_gate (
    .clk(clk),
    .enable(beat_take || mbist_hold || strobe_active),
    .test_enable(test_enable),
    .gated_clk(parser_clk)
  );

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_we <= 1'b0;
      snap_commit <= 1'b0;
      snap_abort <= 1'b0;
      cfg_we <= 1'b0;
      steer_we <= 1'b0;
      error_event <= 1'b0;
    end else begin
      snap_we <= write_snapshot_next;
      snap_commit <= commit_next;
      snap_abort <= abort_next;
      cfg_we <= write_config_next;
      steer_we <= write_steering_next;
      error_event <= error_next;
    end
  end

  // packet address, and the header's tag and range flag
  assign in_header = state == PARSE_HEADER;

  mfr_clock_gate u_address_gate (
    .clk(clk),
    .enable(beat_take),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (in_header) begin
      address <= is_snapshot ? 13'd0 : beat_data[12:0];
    end else begin
      address <= address + 13'd1;
    end
  end

  mfr_clock_gate u_header_gate (
    .clk(clk),
    .enable(beat_take && in_header),
    .test_enable(test_enable),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_high <= 1'b0;
      tag <= '0;
    end else begin
      address_high <= !is_snapshot && beat_data[23:13] != '0;
      tag <= beat_user;
    end
  end

  // ingress error in the stream since the last commit, handed to the next
  // committed snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_error <= 1'b0;
    end else if (error_event) begin
      snap_error <= 1'b1;
    end else if (snap_commit) begin
      snap_error <= 1'b0;
    end
  end

  // snap_start is not registered, so the slot is taken under the same swap_due
  // that let the header in
  assign snap_start = start_next;

  // write address and data
  mfr_clock_gate u_write_gate (
    .clk(clk),
    .enable(beat_take && !in_header),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_address <= address;
      if (state == PARSE_SNAPSHOT) begin
        write_data <= {tag, beat_data[27:16], beat_data[11:0]};
      end else begin
        write_data <= beat_data;
      end
    end
  end

  assign snap_channel = write_address[4:0];
  assign snap_wdata = write_data;
  assign cfg_addr = write_address[1:0];
  assign cfg_wdata = write_data;
  assign steer_addr = write_address;
  assign steer_wdata = write_data;

  // steering load progress
  // Only a write to the next expected address advances the count, so the table
  // counts as loaded after one ascending pass over every word.
  assign load_step = steer_we && steer_addr == load_address;

  mfr_clock_gate u_load_gate (
    .clk(clk),
    .enable(mbist_hold || load_step),
    .test_enable(test_enable),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_address <= '0;
      table_loaded <= 1'b0;
    end else if (mbist_hold) begin
      load_address <= '0;
      table_loaded <= 1'b0;
    end else begin
      load_address <= load_address + 13'd1;
      table_loaded <= load_address == STEER_END - 13'd1;
    end
  end

endmodule
