// March C- engine for the 24 accumulator macros
//
// A start from the TAP is buffered and begins a run once the engine is idle. The run is refused at once if the
// correlator is enabled or not idle, and otherwise drives every masked macro in parallel through the partitions'
// BIST ports: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up, one access per cycle. The memory
// enable is kept low for a cycle on either side of each bist_en change, and the sticky fail flags are cleared
// at the start and collected once the last compare has landed. A TAP reset stops a run without done, and a run
// that a newer start has overtaken reports nothing, so done always answers the last start.
module mbist_engine
  import frp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start_request,
  input  logic                    tap_in_reset,
  output logic                    start_take,
  input  logic [TOTAL_MACROS-1:0] start_mask,
  input  logic [1:0]              start_tag,

  output logic                    done_toggle,
  output logic                    done_valid,
  output logic                    done_refused,
  output logic [TOTAL_MACROS-1:0] done_fail,
  output logic [1:0]              done_tag,

  input  logic                    enable,
  input  logic                    idle,
  output logic                    busy,

  output logic                    bist_en,
  output logic [TOTAL_MACROS-1:0] bist_select,
  output logic                    bist_men,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [7:0]              bist_addr,
  output logic                    bist_data,
  output logic                    bist_compare,
  output logic                    bist_clear,
  input  logic [TOTAL_MACROS-1:0] bist_fail,

  input  logic                    scan_en
);

  // bist_fail shows the last read's result BIST_COMPARE_LATENCY edges after the edge that launches the read,
  // and we capture it at the next edge
  localparam int DRAIN_CYCLES = BIST_COMPARE_LATENCY + 1;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    GUARD,
    MARCH,
    DRAIN,
    CLOSE,
    REPORT,
    STOP,
    STOP_CLOSE
  } mbist_state_t;

  mbist_state_t state;
  logic                    waiting;
  logic [TOTAL_MACROS-1:0] waiting_mask;
  logic [1:0]              waiting_tag;
  logic [TOTAL_MACROS-1:0] run_mask;
  logic [1:0]              run_tag;
  logic                    run_refused;
  logic [TOTAL_MACROS-1:0] run_fail;
  logic [2:0]              element;
  logic [7:0]              address;
  logic                    write_step;
  logic [3:0]              drain_count;
  logic                    report;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic read_value;
  logic write_value;
  logic operation_read;
  logic element_end;

  // March C- elements
  always_comb begin
    element_reads = 1'b1;
    element_writes = 1'b1;
    element_down = 1'b0;
    read_value = 1'b0;
    write_value = 1'b0;
    case (element)
      3'd0: begin
        element_reads = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        write_value = 1'b1;
        element_down = 1'b1;
      end
      3'd4: begin
        read_value = 1'b1;
        element_down = 1'b1;
      end
      default: begin
        element_writes = 1'b0;
      end
    endcase
  end

  assign operation_read = element_reads && !write_step;
  assign element_end = (address == 8'hFF) && (write_step || !element_reads || !element_writes);

  assign busy = (state != IDLE) || waiting;
  assign start_take = start_request;

  // Start buffer, latest start wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (start_take) begin
      waiting <= 1'b1;
    end else if (tap_in_reset || ((state == IDLE) && waiting)) begin
      waiting <= 1'b0;
    end
  end

  gated_register #(
    .WIDTH(TOTAL_MACROS + 2)
  ) u_waiting (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start_take),
    .test_enable(scan_en),
    .d({start_mask, start_tag}),
    .q({waiting_mask, waiting_tag})
  );

  // Sequence and BIST port
  logic stopping;
  logic run_begin;
  logic drain_end;
  logic address_step;
  logic select_load;

  assign stopping = tap_in_reset && (state != IDLE) && (state != STOP) && (state != STOP_CLOSE);
  assign run_begin = (state == IDLE) && waiting && !tap_in_reset;
  assign drain_end = (state == DRAIN) && (drain_count == 4'(DRAIN_CYCLES - 1));
  assign address_step = !(element_reads && element_writes && !write_step);

  // SETUP, CLOSE and the default arm load the macro select
  assign select_load = !stopping && !(state inside {IDLE, GUARD, MARCH, DRAIN, REPORT, STOP});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      write_step <= 1'b0;
      drain_count <= '0;
      report <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      report <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;

      if (stopping) begin
        // Stop: enables low now and bist_en low one cycle later. The clear follows the last read down the
        // partition's compare pipeline, so it also clears a fail that read sets.
        state <= bist_en ? STOP : STOP_CLOSE;
        bist_en <= bist_en;
        bist_clear <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (waiting && !tap_in_reset) begin
              if (enable || !idle) begin
                state <= REPORT;
              end else begin
                state <= SETUP;
              end
            end
          end

          SETUP: begin
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
            element <= '0;
            write_step <= 1'b0;
            state <= GUARD;
          end

          GUARD: begin
            state <= MARCH;
          end

          MARCH: begin
            bist_men <= 1'b1;
            bist_ren <= operation_read;
            bist_wen <= !operation_read;
            bist_compare <= operation_read;
            bist_data <= operation_read ? read_value : write_value;
            write_step <= element_reads && element_writes && !write_step;
            if (element_end) begin
              element <= element + 3'd1;
              if (element == 3'(LAST_ELEMENT)) begin
                drain_count <= '0;
                state <= DRAIN;
              end
            end
          end

          DRAIN: begin
            drain_count <= drain_count + 4'd1;
            if (drain_end) begin
              bist_en <= 1'b0;
              state <= CLOSE;
            end
          end

          CLOSE: begin
            state <= REPORT;
          end

          REPORT: begin
            report <= !waiting;
            state <= IDLE;
          end

          STOP: begin
            bist_en <= 1'b0;
            state <= STOP_CLOSE;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Run settings and result
  gated_register #(
    .WIDTH(TOTAL_MACROS + 2 + 1)
  ) u_run (
    .clk(clk),
    .reset_n(rst_n),
    .enable(run_begin),
    .test_enable(scan_en),
    .d({waiting_mask, waiting_tag, enable || !idle}),
    .q({run_mask, run_tag, run_refused})
  );

  gated_register #(
    .WIDTH(TOTAL_MACROS)
  ) u_run_fail (
    .clk(clk),
    .reset_n(rst_n),
    .enable(run_begin || (drain_end && !stopping)),
    .test_enable(scan_en),
    .d(run_begin ? TOTAL_MACROS'(0) : bist_fail & run_mask),
    .q(run_fail)
  );

  // March address
  gated_register #(
    .WIDTH(8)
  ) u_address (
    .clk(clk),
    .reset_n(rst_n),
    .enable(!stopping && ((state == SETUP) || ((state == MARCH) && address_step))),
    .test_enable(scan_en),
    .d((state == SETUP) ? 8'd0 : address + 8'd1),
    .q(address)
  );

  // BIST port select and address
  gated_register #(
    .WIDTH(TOTAL_MACROS)
  ) u_select (
    .clk(clk),
    .reset_n(rst_n),
    .enable(select_load),
    .test_enable(scan_en),
    .d((state == SETUP) ? run_mask : TOTAL_MACROS'(0)),
    .q(bist_select)
  );

  gated_register #(
    .WIDTH(8)
  ) u_bist_address (
    .clk(clk),
    .reset_n(rst_n),
    .enable(!stopping && (state == MARCH)),
    .test_enable(scan_en),
    .d(element_down ? ~address : address),
    .q(bist_addr)
  );

  // Done toggle, and the result held beside it. The result has no reset, so that it holds while the TAP takes
  // it. A valid flag tells the TAP whether the result belongs to a run since the last reset of either side,
  // so our reset and a TAP reset clear it, and a report that meets a TAP reset leaves it clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_toggle <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      if (report) begin
        done_toggle <= !done_toggle;
      end
      if (tap_in_reset) begin
        done_valid <= 1'b0;
      end else if (report) begin
        done_valid <= 1'b1;
      end
    end
  end

  gated_register #(
    .WIDTH(1 + TOTAL_MACROS + 2)
  ) u_done (
    .clk(clk),
    .reset_n(1'b1),
    .enable((state == REPORT) && !waiting),
    .test_enable(scan_en),
    .d({run_refused, run_fail, run_tag}),
    .q({done_refused, done_fail, done_tag})
  );

endmodule
