module ahb_master (
  input  logic        ahb_clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  // the bus is driven 1 ps after the edge, because Verilator runs these
  // non-blocking writes from tasks as blocking ones at the edge
  logic        hsel_i;
  logic [11:0] haddr_i;
  logic [1:0]  htrans_i;
  logic        hwrite_i;
  logic [2:0]  hsize_i;
  logic [31:0] hwdata_i;

  assign #1ps hsel = hsel_i;
  assign #1ps haddr = haddr_i;
  assign #1ps htrans = htrans_i;
  assign #1ps hwrite = hwrite_i;
  assign #1ps hsize = hsize_i;
  assign #1ps hwdata = hwdata_i;

  localparam int LIMIT = 2000;

  // transfers of one sequence, issued back to back
  bit item_write [16];
  logic [11:0] item_addr [16];
  logic [2:0] item_size [16];
  logic [31:0] item_wdata [16];
  logic [31:0] item_rdata [16];
  bit item_error [16];
  int item_waits [16];

  int errors = 0;
  int transfers = 0;

  // slave outputs are taken at the falling edge, away from the edge that changes them
  logic ready = 1;
  logic resp = 0;
  logic [31:0] rdata = '0;

  always @(negedge ahb_clk) begin
    ready = hready;
    resp = hresp;
    rdata = hrdata;
  end

  initial begin
    hsel_i = 0;
    haddr_i = '0;
    htrans_i = 2'b00;
    hwrite_i = 0;
    hsize_i = 3'd2;
    hwdata_i = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: ahb: %s", message);
  endfunction

  function automatic void drive_address(int i);
    hsel_i <= 1;
    haddr_i <= item_addr[i];
    htrans_i <= 2'b10;
    hwrite_i <= item_write[i];
    hsize_i <= item_size[i];
  endfunction

  function automatic void drive_idle();
    hsel_i <= 0;
    htrans_i <= 2'b00;
    hwrite_i <= 0;
  endfunction

  // call at a rising edge of ahb_clk; the first address phase starts in the cycle after it
  task automatic run(input int count);
    int issued;
    int data_item;
    int waits;
    bit error_first;
    issued = 0;
    data_item = -1;
    waits = 0;
    error_first = 0;
    drive_address(0);
    issued = 1;
    data_item = -2;
    waits = 0;
    forever begin
      @(posedge ahb_clk);
      if (!ready) begin
        waits++;
        if (data_item >= 0) begin
          if (resp) error_first = 1;
          else if (error_first) fail("hresp fell before the end of an ERROR response");
        end
        if (waits > LIMIT) begin
          fail($sformatf("transfer at %03h stalled for %0d cycles", item_addr[data_item < 0 ? 0 : data_item], waits));
          drive_idle();
          return;
        end
        continue;
      end
      if (data_item >= 0) begin
        item_rdata[data_item] = rdata;
        item_error[data_item] = resp;
        item_waits[data_item] = waits;
        if (resp && !error_first) fail($sformatf("one-cycle ERROR response at %03h", item_addr[data_item]));
        if (!resp && error_first) fail($sformatf("ERROR response at %03h ended with OKAY", item_addr[data_item]));
        transfers++;
        if (data_item == count - 1) begin
          return;
        end
      end
      data_item = (data_item == -2) ? 0 : data_item + 1;
      waits = 0;
      error_first = 0;
      hwdata_i <= item_wdata[data_item];
      if (issued < count) begin
        drive_address(issued);
        issued++;
      end else begin
        drive_idle();
      end
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    @(posedge ahb_clk);
    read_now(addr, data, error, size);
  endtask

  task automatic read_now(input logic [11:0] addr, output logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    item_write[0] = 0;
    item_addr[0] = addr;
    item_size[0] = size;
    item_wdata[0] = '0;
    run(1);
    data = item_rdata[0];
    error = item_error[0];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    @(posedge ahb_clk);
    write_now(addr, data, error, size);
  endtask

  task automatic write_now(input logic [11:0] addr, input logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    item_write[0] = 1;
    item_addr[0] = addr;
    item_size[0] = size;
    item_wdata[0] = data;
    run(1);
    error = item_error[0];
  endtask

endmodule
