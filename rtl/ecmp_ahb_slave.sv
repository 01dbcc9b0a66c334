module ecmp_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        req_valid,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   start;
  logic   word_size;

  // address phase
  assign start     = ahb_hsel && ahb_htrans[1] && ahb_hready && (state == IDLE || state == ERROR_LAST);
  assign word_size = ahb_hsize == 3'd2;

  assign ahb_hreadyout = state == IDLE || state == ERROR_LAST;
  assign ahb_hresp     = state == ERROR_FIRST || state == ERROR_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_valid  <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (start) begin
            state <= word_size ? DATA : ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          req_valid <= 1'b1;
          state     <= WAIT;
        end
        WAIT: begin
          if (resp_valid) begin
            req_valid  <= 1'b0;
            ahb_hrdata <= resp_rdata;
            state      <= resp_error ? ERROR_FIRST : IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (start) begin
      req_addr  <= ahb_haddr;
      req_write <= ahb_hwrite;
    end
    if (state == DATA) begin
      req_wdata <= ahb_hwdata;
    end
  end

endmodule
