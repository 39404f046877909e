// AHB-Lite register slave

module scd_ahb_slave #(
  parameter int PLANE_READ_LATENCY = 3,
  parameter int PROFILE_READ_LATENCY = 3
) (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        engine_start,
  output logic        engine_stop,
  output logic [10:0] engine_length,
  output logic        fabric_reset,
  input  logic        engine_busy,
  input  logic        engine_done,
  input  logic [10:0] block_count,
  input  logic [15:0] dropped_count,
  output logic        plane_rd_en,
  output logic [9:0]  plane_rd_addr,
  input  logic [31:0] plane_rd_data,
  output logic        profile_rd_en,
  output logic [6:0]  profile_rd_addr,
  input  logic [31:0] profile_rd_data
);

  // Register addresses
  localparam logic [12:0] ADDR_CTRL    = 13'h000;
  localparam logic [12:0] ADDR_LENGTH  = 13'h004;
  localparam logic [12:0] ADDR_STATUS  = 13'h008;
  localparam logic [12:0] ADDR_BLOCKS  = 13'h00C;
  localparam logic [12:0] ADDR_DROPPED = 13'h010;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam int PROFILE_WORDS = 104;
  localparam int PLANE_WORDS = 507;

  // Requests carried across the handshake
  typedef enum logic [2:0] {
    REQUEST_START   = 3'd0,
    REQUEST_STOP    = 3'd1,
    REQUEST_BLOCKS  = 3'd2,
    REQUEST_DROPPED = 3'd3,
    REQUEST_PLANE   = 3'd4,
    REQUEST_PROFILE = 3'd5
  } request_t;

  // Data phase of the fabric side
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_POST,
    PHASE_CORE_WAIT,
    PHASE_CORE_REQUEST,
    PHASE_ERROR
  } phase_t;

  // Core side of the handshake
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CHECK,
    CORE_EXECUTE,
    CORE_START,
    CORE_READ,
    CORE_ACK
  } core_state_t;

  // Fabric domain signals
  phase_t      phase;
  logic        status_write;
  logic        transfer;
  logic [12:0] address;
  logic        address_error;
  logic        core_target;
  logic        fabric_target;
  logic        write_checked;
  logic [31:0] fabric_read_data;
  logic        plane_hit;
  logic        profile_hit;
  logic [8:0]  plane_word;
  logic [6:0]  profile_word;

  logic [10:0] length_reg;
  logic        busy_reg;
  logic        done_reg;
  logic        aborted_reg;
  logic        start_in_flight;

  logic        request;
  logic        request_raise;
  request_t    request_kind;
  request_t    request_kind_next;
  logic [10:0] request_arg;
  logic [10:0] request_arg_next;
  logic        fabric_alive;

  logic        pending_start;
  logic        length_valid;
  logic [10:0] length_next;
  logic        ctrl_command;
  logic        command_start;
  logic        command_posted;
  logic        start_posted;
  logic        start_acked;
  logic        busy_next;
  logic        done_next;
  logic        aborted_next;

  logic        core_reset_flag;
  logic        core_reset_seen;
  logic        core_ready_sync;
  logic        core_in_reset;
  logic        ack_sync;
  logic        channel_idle;
  logic [1:0]  done_sync;
  logic [1:0]  done_sync_last;
  logic [1:0]  done_seen;
  logic        done_event;

  // Handshake and status from the core
  logic        ack;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_ready;
  logic [1:0]  done_count;

  // Core reset as seen by the fabric
  // The flag is set asynchronously by rst_n and cleared only after its synchronized copy has been
  // seen. A core reset pulse that falls between two hclk edges therefore still reaches the fabric.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_seen) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Synchronize the core status into the fabric
  // These synchronizers take neither reset. They keep following the core through a fabric reset,
  // so neither a core reset nor an old acknowledge can be lost or replayed across hresetn. Their
  // sources are reset by the core reset, and both clocks run during reset.
  scd_sync u_sync_core_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_flag),
    .q     (core_reset_seen)
  );

  scd_sync u_sync_core_ready (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  assign core_in_reset = core_reset_seen | ~core_ready_sync;

  scd_sync u_sync_ack (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  scd_sync u_sync_done0 (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (done_count[0]),
    .q     (done_sync[0])
  );

  scd_sync u_sync_done1 (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (done_count[1]),
    .q     (done_sync[1])
  );

  // Hold the done count for one more cycle
  // A core reset moves both bits at once, and they may cross one cycle apart. A count is only
  // taken once it has been stable for a cycle, by which time the core reset flag is also seen.
  always_ff @(posedge hclk) begin
    done_sync_last <= done_sync;
  end

  assign channel_idle = ~request & ~ack_sync;

  // Step the Gray count by one
  function automatic logic [1:0] gray_next(input logic [1:0] value);
    gray_next = {value[0], ~value[1]};
  endfunction

  // Decode the address phase
  assign transfer = hsel & hready & ((htrans == HTRANS_NONSEQ) || (htrans == HTRANS_SEQ));
  assign plane_word = haddr[10:2];
  assign profile_word = haddr[8:2];
  assign plane_hit = haddr[12] && (haddr[1:0] == 2'b00) && (plane_word < 9'(PLANE_WORDS));
  assign profile_hit = (haddr[12:9] == 4'b0100) && (haddr[1:0] == 2'b00)
                       && (profile_word < 7'(PROFILE_WORDS));

  assign fabric_target = (haddr == ADDR_CTRL) || (haddr == ADDR_LENGTH) || (haddr == ADDR_STATUS);
  assign core_target = (haddr == ADDR_BLOCKS) || (haddr == ADDR_DROPPED) || plane_hit || profile_hit;
  assign address_error = (hsize != 3'b010) || !(fabric_target || core_target)
                         || (core_target && (hwrite || core_in_reset));

  // Check the write data of LENGTH and CTRL
  assign length_valid = (hwdata != 32'd0) && (hwdata <= 32'd1024);
  assign write_checked = (address == ADDR_LENGTH) ? length_valid : ~((hwdata[0] | hwdata[1]) & core_in_reset);

  // Post a start or stop once the handshake is free
  assign ctrl_command = (phase == PHASE_WRITE) && (address == ADDR_CTRL) && write_checked
                        && (hwdata[1:0] != 2'b00);
  assign command_start = (phase == PHASE_POST) ? pending_start : hwdata[0];
  assign command_posted = ((phase == PHASE_POST) || ctrl_command) && !core_in_reset && channel_idle;
  assign start_posted = command_posted && command_start;
  assign start_acked = request && ack_sync && (request_kind == REQUEST_START);

  // Next status bits
  // A done that arrives with a new START, or before the core has taken it, belongs to the
  // integration that the START replaces and is dropped. A done that meets a core reset is
  // reported as an abort.
  assign done_event = busy_reg & ~start_in_flight & ~start_posted & ~core_in_reset
                      & (done_sync == done_sync_last) & (done_sync == gray_next(done_seen));
  assign busy_next = ((busy_reg & ~done_event) | start_posted) & ~core_in_reset;
  assign done_next = (done_reg & ~(status_write & hwdata[1])) | done_event;
  assign aborted_next = (aborted_reg & ~(status_write & hwdata[2])) | (busy_reg & core_in_reset);

  always_comb begin
    case (haddr)
      ADDR_LENGTH: fabric_read_data = {21'd0, length_next};
      ADDR_STATUS: fabric_read_data = {28'd0, core_in_reset, aborted_next, done_next, busy_next};
      default:     fabric_read_data = 32'd0;
    endcase
  end

  // Update status, interrupt and done tracking
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      busy_reg <= 1'b0;
      done_reg <= 1'b0;
      aborted_reg <= 1'b0;
      irq <= 1'b0;
      start_in_flight <= 1'b0;
      done_seen <= 2'd0;
    end else begin
      busy_reg <= busy_next;
      done_reg <= done_next;
      aborted_reg <= aborted_next;
      irq <= done_next | aborted_next;

      if (start_posted) begin
        start_in_flight <= 1'b1;
      end else if (start_acked || core_in_reset) begin
        start_in_flight <= 1'b0;
      end

      // Take the done count at the start from the core, otherwise follow it while idle
      if (start_acked) begin
        done_seen <= response_data[1:0];
      end else if (done_event || (!busy_reg && !start_in_flight)) begin
        done_seen <= done_sync;
      end
    end
  end

  // Drive the request line
  // A core reset drops the request, so the core never acts on a command from before its reset.
  assign request_raise = command_posted || ((phase == PHASE_CORE_WAIT) && channel_idle && !core_in_reset);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (core_in_reset || (request && ack_sync)) begin
      request <= 1'b0;
    end else if (request_raise) begin
      request <= 1'b1;
    end
  end

  // Choose the request to send
  always_comb begin
    request_kind_next = REQUEST_DROPPED;
    request_arg_next = 11'd0;
    if (command_posted) begin
      request_kind_next = REQUEST_STOP;
      request_arg_next = length_reg;
      if (command_start) begin
        request_kind_next = REQUEST_START;
      end
    end else if (address[12]) begin
      request_kind_next = REQUEST_PLANE;
      request_arg_next = {1'b0, address[11:2]};
    end else if (address[11]) begin
      request_kind_next = REQUEST_PROFILE;
      request_arg_next = {4'd0, address[8:2]};
    end else if (address == ADDR_BLOCKS) begin
      request_kind_next = REQUEST_BLOCKS;
    end
  end

  // Hold the request data
  // No reset here, so that hresetn cannot change the data under a request the core is taking.
  always_ff @(posedge hclk) begin
    if (request_raise) begin
      request_kind <= request_kind_next;
      request_arg <= request_arg_next;
    end
  end

  // Write LENGTH
  assign length_next = ((phase == PHASE_WRITE) && (address == ADDR_LENGTH) && length_valid) ? hwdata[10:0]
                                                                                        : length_reg;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      length_reg <= 11'd1;
    end else begin
      length_reg <= length_next;
    end
  end

  // Run the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      address <= 13'd0;
      status_write <= 1'b0;
      pending_start <= 1'b0;
    end else begin
      status_write <= 1'b0;

      unique case (phase)
        PHASE_IDLE: begin
          hresp <= 1'b0;
          hreadyout <= 1'b1;
          if (transfer) begin
            address <= haddr;
            if (address_error) begin
              phase <= PHASE_ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (core_target) begin
              phase <= PHASE_CORE_WAIT;
              hreadyout <= 1'b0;
            end else if (hwrite && (haddr == ADDR_STATUS)) begin
              status_write <= 1'b1;
            end else if (hwrite) begin
              phase <= PHASE_WRITE;
              hreadyout <= 1'b0;
            end else begin
              hrdata <= fabric_read_data;
            end
          end
        end

        // One wait state to see hwdata before answering
        PHASE_WRITE: begin
          pending_start <= hwdata[0];
          if (!write_checked) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (ctrl_command && !command_posted) begin
            phase <= PHASE_POST;
          end else begin
            phase <= PHASE_IDLE;
            hreadyout <= 1'b1;
          end
        end

        PHASE_POST: begin
          if (core_in_reset) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (channel_idle) begin
            phase <= PHASE_IDLE;
            hreadyout <= 1'b1;
          end
        end

        PHASE_CORE_WAIT: begin
          if (core_in_reset) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (channel_idle) begin
            phase <= PHASE_CORE_REQUEST;
          end
        end

        PHASE_CORE_REQUEST: begin
          if (core_in_reset) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (ack_sync) begin
            hrdata <= response_data;
            if (response_error) begin
              phase <= PHASE_ERROR;
              hresp <= 1'b1;
            end else begin
              phase <= PHASE_IDLE;
              hreadyout <= 1'b1;
            end
          end
        end

        // Second cycle of the ERROR response
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Mark the fabric as out of reset for the core
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_alive <= 1'b0;
    end else begin
      fabric_alive <= 1'b1;
    end
  end

  // Core domain signals
  core_state_t core_state;
  logic        request_sync;
  logic        fabric_alive_sync;
  request_t    core_kind;
  logic [10:0] core_arg;
  logic [1:0]  check_count;
  logic [2:0]  read_count;
  logic        read_from_plane;
  logic        read_done;
  logic        response_load;
  logic [31:0] response_value;
  logic        response_busy;

  // Let the request read high through a core reset
  // The core then has to see the true level fall before it serves anything.
  scd_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  scd_sync #(.RESET_VALUE(1'b0)) u_sync_fabric_alive (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fabric_alive),
    .q     (fabric_alive_sync)
  );

  assign fabric_reset = ~fabric_alive_sync;

  // Realign after a core reset
  // The core takes no request until it has seen the request line low. A request raised before
  // the reset is therefore never served, and the fabric drops it as soon as it sees the reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  // Count done pulses in Gray code
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_count <= 2'd0;
    end else if (engine_done) begin
      done_count <= gray_next(done_count);
    end
  end

  // Hold the length and read address in the captured request
  assign engine_length = core_arg;
  assign plane_rd_addr = core_arg[9:0];
  assign profile_rd_addr = core_arg[6:0];

  // Serve one request
  assign read_done = read_from_plane ? (read_count == 3'(PLANE_READ_LATENCY))
                                     : (read_count == 3'(PROFILE_READ_LATENCY));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_kind <= REQUEST_START;
      core_arg <= 11'd0;
      check_count <= 2'd0;
      read_count <= 3'd0;
      read_from_plane <= 1'b0;
      ack <= 1'b0;
      engine_start <= 1'b0;
      engine_stop <= 1'b0;
      plane_rd_en <= 1'b0;
      profile_rd_en <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      engine_stop <= 1'b0;
      plane_rd_en <= 1'b0;
      profile_rd_en <= 1'b0;

      unique case (core_state)
        CORE_IDLE: begin
          if (core_ready && request_sync) begin
            core_kind <= request_kind;
            core_arg <= request_arg;
            check_count <= 2'd0;
            core_state <= CORE_CHECK;
          end
        end

        // Wait three cycles with the request still high
        // A fabric reset drops the request, and the drop needs up to three cycles to show here.
        // A request cancelled in that window is never acted on.
        CORE_CHECK: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end else if (check_count == 2'd2) begin
            core_state <= CORE_EXECUTE;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end

        CORE_EXECUTE: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end else begin
            unique case (core_kind)
              REQUEST_START: begin
                engine_start <= 1'b1;
                core_state <= CORE_START;
              end
              REQUEST_STOP: begin
                engine_stop <= 1'b1;
                core_state <= CORE_ACK;
                ack <= 1'b1;
              end
              REQUEST_BLOCKS, REQUEST_DROPPED: begin
                core_state <= CORE_ACK;
                ack <= 1'b1;
              end
              REQUEST_PLANE, REQUEST_PROFILE: begin
                if (engine_busy) begin
                  core_state <= CORE_ACK;
                  ack <= 1'b1;
                end else begin
                  read_from_plane <= (core_kind == REQUEST_PLANE);
                  plane_rd_en <= (core_kind == REQUEST_PLANE);
                  profile_rd_en <= (core_kind == REQUEST_PROFILE);
                  read_count <= 3'd0;
                  core_state <= CORE_READ;
                end
              end
            endcase
          end
        end

        CORE_START: begin
          core_state <= CORE_ACK;
          ack <= 1'b1;
        end

        // Wait out the read latency of the plane or profile
        CORE_READ: begin
          read_count <= read_count + 3'd1;
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end else if (read_done) begin
            core_state <= CORE_ACK;
            ack <= 1'b1;
          end
        end

        CORE_ACK: begin
          if (!request_sync) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Load the response
  // The response registers have no reset. A core reset must not change a response that the
  // fabric may still be taking after its acknowledge.
  always_comb begin
    response_load = 1'b0;
    response_value = 32'd0;
    response_busy = 1'b0;
    unique case (core_state)
      CORE_EXECUTE: begin
        response_load = 1'b1;
        if (core_kind == REQUEST_BLOCKS) begin
          response_value = {21'd0, block_count};
        end else if (core_kind == REQUEST_DROPPED) begin
          response_value = {16'd0, dropped_count};
        end else if ((core_kind == REQUEST_PLANE) || (core_kind == REQUEST_PROFILE)) begin
          response_busy = engine_busy;
        end
      end

      // Report the done count as of the cycle in which the sequencer sees the start
      // A done in that cycle or earlier belongs to the previous integration, and the fabric
      // ignores it.
      CORE_START: begin
        response_load = 1'b1;
        response_value = {30'd0, done_count};
        if (engine_done) begin
          response_value = {30'd0, gray_next(done_count)};
        end
      end

      CORE_READ: begin
        response_load = read_done;
        response_value = read_from_plane ? plane_rd_data : profile_rd_data;
      end

      CORE_IDLE, CORE_CHECK, CORE_ACK: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_data <= response_value;
      response_error <= response_busy;
    end
  end

  // Check the handshake rules
  // Lint counts a disable condition as a synchronous use of the reset, so that warning is off here.
  /* verilator lint_off SYNCASYNCNET */
  response_held: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(ack && $past(ack)) || ($stable(response_data) && $stable(response_error)));
  request_held: assert property (@(posedge hclk) disable iff (!hresetn)
    !(request && $past(request)) || ($stable(request_kind) && $stable(request_arg)));
  one_read: assert property (@(posedge clk) disable iff (!core_rst_n) !(plane_rd_en && profile_rd_en));
  /* verilator lint_on SYNCASYNCNET */

endmodule
