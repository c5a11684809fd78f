// Control and status registers

module sau_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst,
  input  logic        rst_pending,
  input  logic        bank_rst,
  input  logic        axi_rst,
  input  logic        axi_rst_next,
  input  logic        core_axi_rst,
  input  logic        axi_phase,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core events and status
  input  logic        lane0_accepted,
  input  logic        lane1_accepted,
  input  logic        load_accepted,
  input  logic        drain_delivered,
  input  logic        lanes_empty,
  input  logic        credits_full,
  input  logic        stream_idle,
  input  logic        load_done,
  input  logic        drain_done,
  input  logic [3:0]  bank_init_done,
  input  logic [3:0]  bank_busy,
  input  logic [3:0]  bank_err_invalid,
  input  logic [3:0]  bank_err_overflow,
  output logic [3:0]  bank_busy_seen,
  output logic        init_complete,

  // mode control
  output logic        accumulate_open,
  output logic        load_open,
  output logic        drain_open,
  output logic        load_start,
  output logic        drain_start,
  output logic        clear_on_drain,
  output logic        format0,
  output logic        format1
);

  import sau_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_ERROR = 3'd3;
  localparam logic [2:0] REG_UPD0_COUNT = 3'd4;
  localparam logic [2:0] REG_UPD1_COUNT = 3'd5;
  localparam logic [2:0] REG_LOAD_COUNT = 3'd6;
  localparam logic [2:0] REG_DRAIN_COUNT = 3'd7;

  // AXI domain
  logic        axi_blocked;
  logic        write_ready;
  logic        read_ready;
  logic        write_fire;
  logic        read_fire;
  logic        write_mapped;
  logic        read_mapped;
  logic [2:0]  write_register;
  logic [2:0]  read_register;
  logic        ctrl_write;
  logic [1:0]  ctrl_mode;
  logic [3:0]  error_clear_request;
  logic        bad_mode_request;
  logic        bad_address_request;
  logic [31:0] read_value;

  // core domain
  logic [3:0]  bank_init_seen;
  logic [3:0]  bank_invalid_seen;
  logic [3:0]  bank_overflow_seen;
  logic [2:0]  init_settle;
  logic [3:0]  errors;
  logic [3:0]  error_clear;
  logic [3:0]  count_events;
  logic [31:0] upd0_count;
  logic [31:0] upd1_count;
  logic [31:0] load_count;
  logic [31:0] drain_count;
  logic [1:0]  port_mode;
  logic [1:0]  target_mode;
  logic        changing;
  logic [1:0]  quiet_count;
  logic        quiet;
  logic        commit;
  logic        steady;

  // decode AXI requests
  // Hold the AXI port closed until the bank reset, which resets CTRL, has ended, so that no
  // write accepted after the core reset is lost to it.
  assign axi_blocked = axi_rst_next | rst_pending | rst | bank_rst;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_fire = read_ready & s_axi_arvalid;
  assign write_mapped = s_axi_awaddr[11:5] == 7'd0;
  assign read_mapped = s_axi_araddr[11:5] == 7'd0;
  assign write_register = s_axi_awaddr[4:2];
  assign read_register = s_axi_araddr[4:2];
  assign ctrl_write = write_fire & write_mapped & (write_register == REG_CTRL);

  // Raise the write ready for one cycle once address and data are both present,
  // so that both channels hand over on the same edge.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      write_ready <= ~axi_blocked & ~write_ready & s_axi_awvalid & s_axi_wvalid & ~(s_axi_bvalid & ~s_axi_bready);
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_mapped ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // The core reset alone also returns CTRL to its reset value, so that a finished LOAD or
  // DRAIN pass is not started again after the fill. The stretched bank reset is taken
  // because it lasts at least four core cycles, so that an AXI edge always samples it.
  always_ff @(posedge axi_clk) begin
    if (axi_rst | bank_rst) begin
      ctrl_mode <= MODE_ACCUMULATE;
      clear_on_drain <= 1'b0;
      format0 <= 1'b0;
      format1 <= 1'b0;
    end else if (ctrl_write) begin
      if (s_axi_wstrb[0]) begin
        if (s_axi_wdata[1:0] != 2'd3) begin
          ctrl_mode <= s_axi_wdata[1:0];
        end
        clear_on_drain <= s_axi_wdata[4];
      end
      if (s_axi_wstrb[1] & REV_FINAL) begin
        format0 <= s_axi_wdata[8];
        format1 <= s_axi_wdata[9];
      end
    end
  end

  // pass error requests to the core
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      error_clear_request <= 4'b0000;
      bad_mode_request <= 1'b0;
      bad_address_request <= 1'b0;
    end else begin
      error_clear_request <= (write_fire & write_mapped & (write_register == REG_ERROR) & s_axi_wstrb[0]) ? s_axi_wdata[3:0] : 4'b0000;
      bad_mode_request <= ctrl_write & s_axi_wstrb[0] & (s_axi_wdata[1:0] == 2'd3);
      bad_address_request <= (write_fire & ~write_mapped) | (read_fire & ~read_mapped);
    end
  end

  // select read data
  always_comb begin
    case (read_register)
      REG_ID:          read_value = {ID_CODE, REVISION, 8'(CB_ENTRIES)};
      REG_CTRL:        read_value = {22'd0, format1, format0, 3'd0, clear_on_drain, 2'd0, ctrl_mode};
      REG_STATUS:      read_value = {24'd0, drain_done, load_done, init_complete, changing, 2'd0, port_mode};
      REG_ERROR:       read_value = {28'd0, errors};
      REG_UPD0_COUNT:  read_value = upd0_count;
      REG_UPD1_COUNT:  read_value = upd1_count;
      REG_LOAD_COUNT:  read_value = load_count;
      REG_DRAIN_COUNT: read_value = drain_count;
      default:         read_value = 32'd0;
    endcase
    if (!read_mapped) begin
      read_value = 32'd0;
    end
  end

  // answer one read at a time
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      read_ready <= ~axi_blocked & ~read_ready & s_axi_arvalid & ~(s_axi_rvalid & ~s_axi_rready);
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      s_axi_rdata <= read_value;
    end
  end

  // register bank status
  always_ff @(posedge clk) begin
    bank_init_seen <= bank_init_done;
    bank_busy_seen <= bank_busy;
    bank_invalid_seen <= bank_err_invalid;
    bank_overflow_seen <= bank_err_overflow;
  end

  // Wait a few cycles after the bank reset before trusting init_done, because
  // the banks still show their value from before the reset until then.
  always_ff @(posedge clk) begin
    if (bank_rst) begin
      init_settle <= 3'd7;
    end else if (init_settle != 3'd0) begin
      init_settle <= init_settle - 3'd1;
    end
    if (rst) begin
      init_complete <= 1'b0;
    end else begin
      init_complete <= init_complete | (~bank_rst & (init_settle == 3'd0) & (&bank_init_seen));
    end
  end

  // An AXI request lasts one AXI cycle, which is two core cycles. Take it only
  // in the core cycle that ends on an AXI edge, so it counts exactly once.
  assign error_clear = axi_phase ? error_clear_request : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 4'b0000;
    end else begin
      errors[0] <= (errors[0] & ~error_clear[0]) | (init_complete & (|bank_invalid_seen));
      errors[1] <= (errors[1] & ~error_clear[1]) | (init_complete & (|bank_overflow_seen));
      errors[2] <= (errors[2] & ~error_clear[2]) | (axi_phase & bad_mode_request);
      errors[3] <= (errors[3] & ~error_clear[3]) | (axi_phase & bad_address_request);
    end
  end

  // Count transfers one cycle after the handshake. The handshakes arrive late
  // from the ports, and a 32-bit carry chain does not fit behind them.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_events <= 4'b0000;
      upd0_count <= 32'd0;
      upd1_count <= 32'd0;
      load_count <= 32'd0;
      drain_count <= 32'd0;
    end else begin
      count_events <= {drain_delivered, load_accepted, lane1_accepted, lane0_accepted};
      upd0_count <= upd0_count + 32'(count_events[0]);
      upd1_count <= upd1_count + 32'(count_events[1]);
      load_count <= load_count + 32'(count_events[2]);
      drain_count <= drain_count + 32'(count_events[3]);
    end
  end

  // Follow the control register, except while either copy of the AXI reset or the bank
  // reset is asserted. The core's copy can end before the AXI domain has reset CTRL when
  // the phase starts late, so the AXI domain's own reset, which ends only after CTRL is
  // reset, holds it too. The bank reset ends only after CTRL has seen it.
  assign target_mode = (core_axi_rst | axi_rst | bank_rst) ? MODE_ACCUMULATE : ctrl_mode;

  // Change mode only once nothing is in flight. The bank busy flags are two
  // registers late, so the quiet state must hold for a few cycles in a row.
  assign quiet = init_complete & lanes_empty & credits_full & ~(|bank_busy_seen) & stream_idle;
  assign commit = changing & quiet & (quiet_count == SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_mode <= MODE_ACCUMULATE;
      changing <= 1'b0;
      quiet_count <= 2'd0;
      load_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      load_start <= commit & (target_mode == MODE_LOAD);
      drain_start <= commit & (target_mode == MODE_DRAIN);
      if (!changing) begin
        changing <= target_mode != port_mode;
        quiet_count <= 2'd0;
      end else if (!quiet) begin
        quiet_count <= 2'd0;
      end else if (!commit) begin
        quiet_count <= quiet_count + 2'd1;
      end else begin
        port_mode <= target_mode;
        changing <= 1'b0;
      end
    end
  end

  // Close the open port in the same cycle that a new mode is seen.
  assign steady = ~rst & init_complete & ~changing & (target_mode == port_mode);
  assign accumulate_open = steady & (port_mode == MODE_ACCUMULATE);
  assign load_open = steady & (port_mode == MODE_LOAD);
  assign drain_open = steady & (port_mode == MODE_DRAIN);

endmodule
