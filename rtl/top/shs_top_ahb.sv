// AHB-Lite slave on hclk. ID and STATUS are answered here; every other register is
// reached through a four-phase request and acknowledge with the sclk side, with the
// address, write flag and data held in load-only flops. While the slave is in reset a
// small responder built from flops without reset ends any transfer with ERROR.
module shs_top_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // BUSY is answered as IDLE, so htrans[0] is never looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Crossing to the sclk side
  output logic        request,
  output logic [9:0]  held_word,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge_async,
  input  logic [31:0] held_rdata,
  input  logic        sclk_running_async,
  input  logic        sclk_idle_async
);

  localparam logic [31:0] ID_VALUE = 32'h5348_5301;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        acknowledge;
  logic        sclk_running;
  logic        sclk_idle;

  logic        address_phase;
  logic        accept;
  logic [9:0]  word;
  logic        size_ok;
  logic        is_id;
  logic        is_status;
  logic        is_control;
  logic        is_descriptor;
  logic        is_counter;
  logic        legal;
  logic        local_read;

  logic        slave_hreadyout;
  logic        slave_hresp;
  logic        port_closed;
  logic        data_phase;
  logic        responder_owned;
  logic        responder_active;
  logic        error_last;

  // Synchronizers from sclk
  shs_sync #(.WIDTH(3)) u_sync (
    .clk      (clk),
    .async_in ({acknowledge_async, sclk_running_async, sclk_idle_async}),
    .sync_out ({acknowledge, sclk_running, sclk_idle})
  );

  // Address decode
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign accept = address_phase && port_open && (state == IDLE || state == ERROR_LAST);
  assign word = ahb_haddr[11:2];
  assign size_ok = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign is_id = word == 10'd0;
  assign is_status = word == 10'd1;
  assign is_control = word == 10'd2;
  assign is_descriptor = word >= 10'd4 && word <= 10'd19;
  assign is_counter = word >= 10'd32 && word <= 10'd36;
  assign legal = size_ok && (ahb_hwrite ? (is_control || is_descriptor) :
                             (is_id || is_status || is_control || is_descriptor || is_counter));
  assign local_read = is_id || is_status;

  // Slave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (request && acknowledge) begin
            request <= 1'b0;
            state <= IDLE;
          end else if (!sclk_running) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
          end else if (!request && !acknowledge) begin
            request <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (accept) begin
        if (!legal || (!local_read && !sclk_running)) begin
          state <= ERROR_FIRST;
        end else if (local_read) begin
          state <= IDLE;
        end else begin
          state <= WAIT;
        end
      end
    end
  end

  // Held address, write flag and data change only while no request is up.
  always_ff @(posedge clk) begin
    if (accept && legal && !local_read) begin
      held_word <= word;
      held_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && !request && !acknowledge && sclk_running && rst_n) begin
      held_wdata <= ahb_hwdata;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (accept && legal && local_read) begin
      ahb_hrdata <= is_id ? ID_VALUE : {30'd0, !sclk_running, sclk_idle};
    end else if (state == WAIT && request && acknowledge) begin
      ahb_hrdata <= held_rdata;
    end
  end

  assign slave_hreadyout = state == IDLE || state == ERROR_LAST;
  assign slave_hresp = state == ERROR_FIRST || state == ERROR_LAST;

  // Reset responder
  // Its flops have no reset and follow the bus, so they are known two edges after the
  // bus is. It answers every data phase that is open while the port is closed, from
  // just after the edge at which the synchronized reset falls, and every address phase
  // that the slave did not take, with the two-cycle ERROR response.
  assign port_closed = !rst_n || !port_open;
  assign responder_active = responder_owned || (port_closed && data_phase);

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
      responder_owned <= ahb_hsel && ahb_htrans[1] && port_closed;
    end else begin
      responder_owned <= responder_active;
    end
    error_last <= data_phase && !ahb_hreadyout && ahb_hresp;
  end

  assign ahb_hreadyout = responder_active ? error_last : slave_hreadyout;
  assign ahb_hresp = responder_active || slave_hresp;

endmodule
