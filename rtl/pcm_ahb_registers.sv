// AHB-Lite register slave

module pcm_ahb_registers
  import pcm_pkg::*;
(
  // AHB side
  input  logic                        hclk,
  input  logic                        ahb_reset_n,
  input  logic                        ahb_released,
  /* verilator lint_off UNUSEDSIGNAL */
  // The slave decodes haddr[7:2] only and ignores the burst, protection and lock attributes
  input  logic [31:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [2:0]                  hburst,
  input  logic [3:0]                  hprot,
  input  logic                        hmastlock,
  input  logic [31:0]                 hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        hsel,
  input  logic                        hready,
  output logic [31:0]                 hrdata,
  output logic                        hreadyout,
  output logic                        hresp,

  // Core side
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        core_busy,
  input  logic                        stale_read,
  input  logic                        stale_flash,
  input  logic [SENSOR_CODE_BITS-1:0] sensor_temperature,
  input  logic [SENSOR_CODE_BITS-1:0] sensor_voltage,
  input  logic                        sensor_valid,
  input  logic                        sensor_alarm,
  output logic                        control_valid,
  output logic                        control_enable,
  output logic                        control_alarm_enable,
  output logic [SENSOR_CODE_BITS-1:0] threshold
);

  localparam logic [31:0] ID_VALUE = 32'h5043_4D01;

  localparam logic [5:0] ID_OFFSET        = 6'h00;
  localparam logic [5:0] CONTROL_OFFSET   = 6'h01;
  localparam logic [5:0] STATUS_OFFSET    = 6'h02;
  localparam logic [5:0] THRESHOLD_OFFSET = 6'h03;
  localparam logic [5:0] SENSOR_OFFSET    = 6'h04;
  localparam logic [5:0] STALE_OFFSET     = 6'h05;

  localparam int STALE_BITS = 16;

  // Address phase
  logic                        bus_pending;
  logic                        bus_loaded;
  logic                        bus_write;
  logic                        bus_word;
  logic [5:0]                  bus_offset;
  logic                        perform;
  logic                        write_access;
  logic                        control_write;
  logic                        threshold_write;
  logic                        stale_write;

  // Registers and core copies on hclk
  logic [1:0]                  control;
  logic [SENSOR_CODE_BITS-1:0] threshold_register;
  logic                        core_busy_ahb;
  logic                        valid_ahb;
  logic                        alarm_ahb;
  logic [STALE_BITS-1:0]       stale_shadow;
  logic [SENSOR_CODE_BITS-1:0] temperature_shadow;
  logic [SENSOR_CODE_BITS-1:0] voltage_shadow;

  // Request and acknowledge
  logic                        request;
  logic [1:0]                  request_control;
  logic [SENSOR_CODE_BITS-1:0] request_threshold;
  logic                        request_clear;
  logic                        clear_pending;
  logic                        acknowledge_ahb;
  logic                        request_core;
  logic                        acknowledge;
  logic                        capture;
  logic [STALE_BITS-1:0]       stale_count;
  logic [STALE_BITS-1:0]       stale_next;
  logic [STALE_BITS-1:0]       answer_stale;
  logic [SENSOR_CODE_BITS-1:0] answer_temperature;
  logic [SENSOR_CODE_BITS-1:0] answer_voltage;

  // Capture the address phase. These registers stay outside the reset, so that a
  // transfer started while the synchronized reset is still asserted is held with
  // hreadyout low and performed after it. Before hresetn's release has passed the
  // synchronizer's two stages (ahb_released low), an address phase that was not
  // loaded at the edge before is dropped while hready is low: a power-up value can
  // then neither hold hreadyout low through the reset, when hready follows
  // hreadyout, nor be performed as a transfer. A transfer loaded at the first edge
  // after the release meets ahb_released high two edges later, and is kept.
  always_ff @(posedge hclk) begin
    bus_loaded <= hready;
    if (hready) begin
      bus_pending <= hsel && htrans[1];
      bus_write   <= hwrite;
      bus_word    <= (hsize == 3'b010);
      bus_offset  <= haddr[7:2];
    end else if (!bus_loaded && !ahb_released) begin
      bus_pending <= 1'b0;
    end
  end

  assign hreadyout = !(bus_pending && !ahb_reset_n);
  assign hresp     = 1'b0;

  // Perform the data phase
  assign perform         = bus_pending && ahb_reset_n;
  assign write_access    = perform && bus_write && bus_word;
  assign control_write   = write_access && (bus_offset == CONTROL_OFFSET);
  assign threshold_write = write_access && (bus_offset == THRESHOLD_OFFSET);
  assign stale_write     = write_access && (bus_offset == STALE_OFFSET);

  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      control            <= 2'b11;
      threshold_register <= SENSOR_CODE_BITS'(10'h300);
    end else begin
      if (control_write) begin
        control <= hwdata[1:0];
      end
      if (threshold_write) begin
        threshold_register <= hwdata[SENSOR_CODE_BITS-1:0];
      end
    end
  end

  // Read core values as zero while the core is in reset
  always_comb begin
    hrdata = '0;
    case (bus_offset)
      ID_OFFSET: begin
        hrdata = ID_VALUE;
      end
      CONTROL_OFFSET: begin
        hrdata[1:0] = control;
      end
      STATUS_OFFSET: begin
        hrdata[0] = core_busy_ahb;
        hrdata[1] = alarm_ahb && !core_busy_ahb;
        hrdata[2] = valid_ahb && !core_busy_ahb;
      end
      THRESHOLD_OFFSET: begin
        hrdata[SENSOR_CODE_BITS-1:0] = threshold_register;
      end
      SENSOR_OFFSET: begin
        if (!core_busy_ahb) begin
          hrdata[SENSOR_CODE_BITS-1:0]  = temperature_shadow;
          hrdata[16+:SENSOR_CODE_BITS] = voltage_shadow;
        end
      end
      STALE_OFFSET: begin
        if (!core_busy_ahb) begin
          hrdata[STALE_BITS-1:0] = stale_shadow;
        end
      end
      default: begin
        hrdata = '0;
      end
    endcase
  end

  // Bring the status levels over bit by bit
  pcm_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (hclk),
    .d   ({sensor_valid, sensor_alarm, core_busy}),
    .q   ({valid_ahb, alarm_ahb, core_busy_ahb})
  );

  // Exchange values with the core in a four-phase handshake
  pcm_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_ahb)
  );

  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      request       <= 1'b0;
      clear_pending <= 1'b0;
    end else if (!request && !acknowledge_ahb) begin
      request       <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      if (request && acknowledge_ahb) begin
        request <= 1'b0;
      end
      clear_pending <= clear_pending || stale_write;
    end
  end

  // Hold request data stable until the next request
  always_ff @(posedge hclk) begin
    if (!request && !acknowledge_ahb) begin
      request_control   <= control;
      request_threshold <= threshold_register;
      request_clear     <= clear_pending || stale_write;
    end
  end

  // Keep the answer until the core has seen a clear
  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      stale_shadow       <= '0;
      temperature_shadow <= '0;
      voltage_shadow     <= '0;
    end else begin
      if (stale_write) begin
        stale_shadow <= '0;
      end else if (request && acknowledge_ahb && !clear_pending) begin
        stale_shadow <= answer_stale;
      end
      if (request && acknowledge_ahb) begin
        temperature_shadow <= answer_temperature;
        voltage_shadow     <= answer_voltage;
      end
    end
  end

  // Core side of the handshake
  pcm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign capture = request_core && !acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_valid        <= 1'b0;
      control_enable       <= 1'b1;
      control_alarm_enable <= 1'b1;
      threshold            <= SENSOR_CODE_BITS'(10'h300);
    end else if (capture) begin
      control_valid        <= 1'b1;
      control_enable       <= request_control[0];
      control_alarm_enable <= request_control[1];
      threshold            <= request_threshold;
    end
  end

  // Count stale responses, saturating
  always_comb begin
    logic [STALE_BITS+1:0] sum;
    sum = {2'b00, (capture && request_clear) ? '0 : stale_count} + (STALE_BITS+2)'(stale_read) +
          (STALE_BITS+2)'(stale_flash);
    stale_next = (sum > (STALE_BITS+2)'({STALE_BITS{1'b1}})) ? '1 : sum[STALE_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stale_count <= '0;
    end else begin
      stale_count <= stale_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      answer_stale       <= stale_next;
      answer_temperature <= sensor_temperature;
      answer_voltage     <= sensor_voltage;
    end
  end

endmodule
