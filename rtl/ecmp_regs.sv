module ecmp_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cmd_valid,
  input  logic [15:0]      cmd_addr,
  input  logic             cmd_write,
  input  logic [31:0]      cmd_wdata,
  output logic             cmd_done,
  output logic [31:0]      cmd_rdata,
  output logic             cmd_error,

  output logic             timer_enable,
  output logic             move_enable,
  output logic [7:0]       tick_div,
  output logic [15:0]      interval,
  output logic [6:0]       cfg_gap,
  output logic [31:0]      over_threshold,
  output logic [31:0]      under_threshold,
  output logic [2:0]       ewma_shift,
  output logic [7:0][63:0] link_set,
  output logic             mbist_start,

  output logic             table_request,
  output logic             table_write,
  output logic             table_map,
  output logic [10:0]      table_index,
  output logic [31:0]      table_wdata,
  output logic [2:0]       table_slice,
  input  logic             table_done,
  input  logic [31:0]      table_rdata,
  input  logic             table_error,

  output logic [5:0]       load_index,
  input  logic [31:0]      load_value,
  input  logic             load_busy,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic [65:0]      mbist_flags,
  input  logic             move_busy,
  input  logic [31:0]      move_count,
  input  logic [31:0]      abort_count
);

  localparam logic [31:0] ID_VALUE = 32'hEC3D_0100;

  // ready loads at edge 259 after reset, when the slices (one reset register later) have ended their init
  localparam int READY_COUNT = 258;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE
  } state_t;

  state_t      state;
  logic        ready;
  logic [15:0] addr;
  logic        write;
  logic [31:0] wdata;
  logic [8:0]  init_count;

  // init mirror
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      ready      <= 1'b0;
    end else if (!ready) begin
      init_count <= init_count + 9'd1;
      ready      <= init_count == 9'(READY_COUNT);
    end
  end

  // address decode
  logic aligned;
  logic in_low;
  logic in_link_set;
  logic in_load;
  logic in_group;
  logic in_map;
  logic low_mapped;
  logic mapped;

  assign aligned     = addr[1:0] == 2'd0;
  assign in_low      = addr[15:7] == 9'd0;
  assign in_link_set = addr[15:6] == 10'd2;
  assign in_load     = addr[15:8] == 8'd1;
  assign in_group    = addr[15:10] == 6'd4;
  assign in_map      = addr[15:13] == 3'd1;
  assign low_mapped  = addr[6:2] <= 5'd17 && addr[6:2] != 5'd10 && addr[6:2] != 5'd11;
  assign mapped      = aligned && ((in_low && low_mapped) || in_link_set || in_load || in_group || in_map);

  assign load_index = addr[7:2];

  // read data
  logic [31:0] read_data;
  logic [63:0] read_set;

  always_comb begin
    read_set  = link_set[addr[5:3]];
    read_data = 32'd0;
    if (in_link_set) begin
      read_data = addr[2] ? read_set[63:32] : read_set[31:0];
    end else if (in_load) begin
      read_data = load_value;
    end else begin
      case (addr[6:2])
        5'd0:  read_data = ID_VALUE;
        5'd1:  read_data = {30'd0, move_enable, timer_enable};
        5'd2:  read_data = {28'd0, move_busy, mbist_fail, mbist_done, ready};
        5'd3:  read_data = {24'd0, tick_div};
        5'd4:  read_data = {16'd0, interval};
        5'd5:  read_data = {25'd0, cfg_gap};
        5'd6:  read_data = over_threshold;
        5'd7:  read_data = under_threshold;
        5'd8:  read_data = {29'd0, ewma_shift};
        5'd9:  read_data = {29'd0, table_slice};
        5'd13: read_data = mbist_flags[31:0];
        5'd14: read_data = mbist_flags[63:32];
        5'd15: read_data = {30'd0, mbist_flags[65:64]};
        5'd16: read_data = move_count;
        5'd17: read_data = abort_count;
        default: read_data = 32'd0;
      endcase
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      cmd_done      <= 1'b0;
      cmd_error     <= 1'b0;
      cmd_rdata     <= 32'd0;
      table_request <= 1'b0;
    end else begin
      cmd_done      <= 1'b0;
      table_request <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!ready || !mapped) begin
            cmd_done  <= 1'b1;
            cmd_error <= 1'b1;
            cmd_rdata <= 32'd0;
            state     <= IDLE;
          end else if (in_group || in_map) begin
            table_request <= 1'b1;
            state         <= TABLE;
          end else if (in_load && load_busy) begin
            state <= ACCESS;
          end else begin
            cmd_done  <= 1'b1;
            cmd_error <= 1'b0;
            cmd_rdata <= write ? 32'd0 : read_data;
            state     <= IDLE;
          end
        end
        default: begin
          if (table_done) begin
            cmd_done  <= 1'b1;
            cmd_error <= table_error;
            cmd_rdata <= table_rdata;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && cmd_valid) begin
      addr  <= cmd_addr;
      write <= cmd_write;
      wdata <= cmd_wdata;
    end
  end

  // table request
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      table_write <= write;
      table_map   <= in_map;
      table_index <= in_map ? addr[12:2] : {3'd0, addr[9:2]};
      table_wdata <= wdata;
    end
  end

  // configuration registers
  logic write_access;

  assign write_access = state == ACCESS && ready && mapped && write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_enable    <= 1'b0;
      move_enable     <= 1'b0;
      tick_div        <= 8'd3;
      interval        <= 16'd1000;
      cfg_gap         <= 7'd8;
      over_threshold  <= 32'hFFFF_FFFF;
      under_threshold <= 32'd0;
      ewma_shift      <= 3'd2;
      table_slice     <= 3'd0;
      link_set        <= '0;
      mbist_start     <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      if (write_access && in_low) begin
        case (addr[6:2])
          5'd1: begin
            timer_enable <= wdata[0];
            move_enable  <= wdata[1];
          end
          5'd3:  tick_div        <= wdata[7:0];
          5'd4:  interval        <= wdata[15:0];
          5'd5:  cfg_gap         <= wdata[6:0];
          5'd6:  over_threshold  <= wdata;
          5'd7:  under_threshold <= wdata;
          5'd8:  ewma_shift      <= wdata[2:0];
          5'd9:  table_slice     <= wdata[2:0];
          5'd12: mbist_start     <= wdata[0];
          default: ;
        endcase
      end
      if (write_access && in_link_set) begin
        if (addr[2]) begin
          link_set[addr[5:3]][63:32] <= wdata;
        end else begin
          link_set[addr[5:3]][31:0] <= wdata;
        end
      end
    end
  end

endmodule
