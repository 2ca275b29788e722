module mfr_mbist
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic test_mode,

  // TAP handshake
  input  logic request,
  output logic done,
  output logic [MACROS-1:0] pass,

  // flush of the functional units
  output logic hold,

  // collars
  output mbist_bus_t bist,
  input  logic [MACROS-1:0] bist_fail
);

  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] LAST_GROUP = 2'(MBIST_GROUPS - 1);

  // collar register, macro read, read register, compare
  localparam logic [2:0] CHECK_LATENCY = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    FINISHED,
    LEAVE
  } mbist_state_t;

  mbist_state_t state;
  logic [2:0] step;
  logic request_sync;
  logic sync_filled;
  logic armed;

  // March C- position
  logic [1:0] group;
  logic [2:0] element;
  logic [8:0] address;
  logic second;

  logic descending;
  logic read_first;
  logic read_phase;
  logic element_end;
  logic run_end;
  logic [8:0] address_next;
  logic [8:0] first_address_next;

  // bus registers
  logic func_en;
  logic bist_on;
  logic bist_en_keep;
  logic bist_en;
  logic out_of_reset;
  logic [1:0] bus_group;
  logic bus_men;
  logic bus_wen;
  logic bus_ren;
  logic [8:0] bus_addr;
  logic bus_value;
  logic bus_clear;
  logic access_next;
  logic run_request;
  logic [1:0] access_history;
  logic collar_enable;
  logic controller_clk;

  mfr_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // Every register but the synchronizer is clocked only out of IDLE, while a
  // request is seen, or until the arm is set after a core reset. In IDLE they
  // all hold already, and the BIST enable has settled two edges after reset.
  mfr_clock_gate u_controller_gate (
    .clk(clk),
    .enable(state != IDLE || request_sync || !armed),
    .test_enable(test_enable),
    .gated_clk(controller_clk)
  );

  // request seen low since reset
  // the synchronizer resets to 0, so its output is taken only from the third
  // edge after the release, when it holds a request sampled after the reset.
  // a request that is high at the release is then ignored until it falls
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_filled <= 1'b0;
      armed <= 1'b0;
    end else begin
      sync_filled <= out_of_reset;
      if (sync_filled && !request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // element decode
  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_first = element != 3'd0;
  assign read_phase = read_first && !second;
  assign element_end = descending ? address == '0 : address == LAST_ADDRESS;
  assign run_end = group == LAST_GROUP && element == LAST_ELEMENT && element_end;
  assign address_next = descending ? address - 9'd1 : address + 9'd1;
  assign first_address_next = element == 3'd2 || element == 3'd3 ? LAST_ADDRESS : '0;

  // sequencer
  assign run_request = request_sync && armed;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      hold <= 1'b0;
      func_en <= 1'b1;
      bist_on <= 1'b0;
      done <= 1'b0;
      bus_clear <= 1'b0;
    end else begin
      bus_clear <= 1'b0;
      // done rises one edge after the pass bits are loaded, from the
      // registered state, and falls with FINISHED's exit as before
      done <= state == FINISHED && request_sync;
      case (state)
        IDLE: begin
          if (run_request) begin
            state <= ENTER;
            step <= '0;
            hold <= 1'b1;
            bus_clear <= 1'b1;
          end
        end

        // let the engine and the buffer stop before the macros change mode
        ENTER: begin
          step <= step + 3'd1;
          if (!request_sync) begin
            state <= LEAVE;
            step <= '0;
          end else if (step == 3'd1) begin
            func_en <= 1'b0;
          end else if (step == 3'd2) begin
            bist_on <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          step <= '0;
          if (!request_sync) begin
            state <= LEAVE;
          end else if (run_end) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          step <= step + 3'd1;
          if (!request_sync) begin
            state <= LEAVE;
            step <= '0;
          end else if (step == CHECK_LATENCY) begin
            state <= FINISHED;
          end
        end

        FINISHED: begin
          if (!request_sync) begin
            state <= LEAVE;
            step <= '0;
          end
        end

        // one idle edge at the macros on each side of the bist_en change
        LEAVE: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            bist_on <= 1'b0;
          end else if (step == 3'd2) begin
            state <= IDLE;
            func_en <= 1'b1;
            hold <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pass register
  // It has no reset, so that a core reset never clears a finished run's bits
  // before the TAP copies them. Its data inputs are constant in FINISHED and
  // through a reset from FINISHED: the load decodes DRAIN, which a reset from
  // FINISHED never passes, and the clear is the registered bus_clear, which is
  // 0 in FINISHED and resets to 0. Its value is unknown after power-up until
  // the first run clears it, one edge into ENTER.
  always_ff @(posedge controller_clk) begin
    if (state == DRAIN && request_sync && step == CHECK_LATENCY) begin
      pass <= ~bist_fail;
    end else if (bus_clear) begin
      pass <= '0;
    end
  end

  // March C- address generator
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (state != RUN) begin
      group <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (read_phase && element != LAST_ELEMENT) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!element_end) begin
        address <= address_next;
      end else if (element == LAST_ELEMENT) begin
        group <= group + 2'd1;
        element <= '0;
        address <= '0;
      end else begin
        element <= element + 3'd1;
        address <= first_address_next;
      end
    end
  end

  // bus registers
  assign access_next = state == RUN && request_sync;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_group <= '0;
      bus_men <= 1'b0;
      bus_wen <= 1'b0;
      bus_ren <= 1'b0;
      bus_addr <= '0;
      bus_value <= 1'b0;
    end else if (access_next) begin
      bus_group <= group;
      bus_men <= 1'b1;
      bus_wen <= !read_phase;
      bus_ren <= read_phase;
      bus_addr <= address;
      bus_value <= read_phase ? !element[0] : element[0];
    end else begin
      bus_men <= 1'b0;
      bus_wen <= 1'b0;
      bus_ren <= 1'b0;
    end
  end

  // collar clock enable
  // It is high while the bus carries an access or the clear, and for three
  // edges after the last access, by which the collar's last compare is done.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_history <= '0;
      collar_enable <= 1'b0;
    end else begin
      access_history <= {access_history[0], bus_men};
      collar_enable <= access_next || bus_men || access_history != '0 || (state == IDLE && run_request);
    end
  end

  // bist enable
  // bist_en and bist_en_keep have no asynchronous reset on purpose. a core
  // reset clears bist_on at once and bist_en follows on the second clk edge,
  // after the collars have held the memory enables low for a full cycle
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge controller_clk) begin
    bist_en_keep <= bist_on;
    bist_en <= bist_on || (bist_en_keep && !out_of_reset);
  end

  always_comb begin
    bist.test_mode = test_mode;
    bist.bist_en = bist_en;
    bist.func_en = func_en;
    bist.group = bus_group;
    bist.men = bus_men;
    bist.wen = bus_wen;
    bist.ren = bus_ren;
    bist.addr = bus_addr;
    bist.data = bus_value;
    bist.check = bus_ren;
    bist.expect_data = bus_value;
    bist.clear = bus_clear;
    bist.collar_enable = collar_enable;
  end

endmodule
