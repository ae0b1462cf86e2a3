// AHB-Lite master and bus model
`timescale 1ns/1ps

module venc_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int QUEUE = 1024;

  // Item kinds
  localparam int KIND_GAP = 0;
  localparam int KIND_TRANSFER = 1;
  localparam int KIND_ADDRESS_ONLY = 2;

  // Request queue, indexed by ticket modulo QUEUE
  int          item_kind [QUEUE];
  logic        item_venc [QUEUE];
  logic [1:0]  item_trans [QUEUE];
  logic        item_write [QUEUE];
  logic [11:0] item_addr [QUEUE];
  logic [2:0]  item_size [QUEUE];
  logic [31:0] item_wdata [QUEUE];
  int          item_count [QUEUE];
  int          head = 0;
  int          tail = 0;

  // Results
  logic [31:0] result_data [QUEUE];
  logic        result_error [QUEUE];
  int          result_waits [QUEUE];
  bit          result_done [QUEUE];
  real         result_address_time [QUEUE];

  // Address phase and data phase in flight
  bit   address_valid = 0;
  int   address_ticket = 0;
  bit   data_valid = 0;
  int   data_ticket = 0;
  bit   data_venc = 0;
  bit   data_write = 0;
  int   data_waits = 0;
  bit   error_first = 0;
  int   other_left = 0;
  bit   other_ready = 1;
  int   gap_left = 0;

  // Random pins before reset
  bit   random_drive = 0;
  bit   random_ready = 1;

  // Checking
  bit   check_idle_slave = 1;
  int   completed = 0;

  assign hready = random_drive ? random_ready : !data_valid ? 1'b1 : data_venc ? hreadyout : other_ready;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;
  end

  task automatic fail(input string why);
    $display("BENCH FAIL: AHB %s at %0t", why, $realtime);
    $finish;
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    haddr <= 12'($urandom);
    hwrite <= 1'($urandom);
    hsize <= 3'($urandom);
  endtask

  // Judge the slave only once hresetn has been asserted
  bit reset_seen = 0;

  always @(posedge hclk) begin
    if (!hresetn)
      reset_seen <= 1;
  end

  // Run one bus cycle per hclk edge
  always @(posedge hclk) begin
    // Drive every pin at random, with nothing in flight
    if (random_drive) begin
      hsel <= 1'($urandom);
      haddr <= 12'($urandom);
      htrans <= 2'($urandom);
      hwrite <= 1'($urandom);
      hsize <= 3'($urandom);
      hwdata <= $urandom;
      random_ready <= 1'($urandom);
      address_valid = 0;
      data_valid = 0;
      gap_left = 0;
    end else begin
      bus_cycle(hready);
    end
  end

  task automatic bus_cycle(input bit bus_ready);
    int index;

    // Check the slave outside its data phases
    if (check_idle_slave && reset_seen && hresetn && !(data_valid && data_venc) && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("slave not in a data phase drives hreadyout %b hresp %b", hreadyout, hresp));

    // Follow the data phase
    if (data_valid && data_venc) begin
      if (!hreadyout) begin
        data_waits++;
        if (hresp) begin
          if (error_first)
            fail("ERROR response longer than two cycles");
          error_first = 1;
        end else if (error_first) begin
          fail("ERROR first cycle not followed by the second");
        end
      end else begin
        if (hresp && !error_first)
          fail("ERROR response without its first cycle");
        if (!hresp && error_first)
          fail("ERROR first cycle ended with OKAY");
        if (data_write && hrdata !== 32'h0)
          fail($sformatf("hrdata %h in a write data phase", hrdata));
      end
    end else if (data_valid && !bus_ready) begin
      other_left--;
      other_ready <= (other_left <= 0);
    end

    if (bus_ready) begin
      // Finish the data phase
      if (data_valid) begin
        index = data_ticket % QUEUE;
        result_data[index] = data_venc ? hrdata : 32'h0;
        result_error[index] = data_venc ? hresp : 1'b0;
        result_waits[index] = data_waits;
        result_done[index] = 1;
        completed++;
      end

      // Move the address phase into the data phase
      data_valid = 0;
      if (address_valid) begin
        index = address_ticket % QUEUE;
        if (item_kind[index] == KIND_TRANSFER) begin
          data_valid = 1;
          data_ticket = address_ticket;
          data_venc = item_venc[index];
          data_write = item_write[index];
          data_waits = 0;
          error_first = 0;
          hwdata <= item_write[index] ? item_wdata[index] : $urandom;
          if (!item_venc[index]) begin
            other_left = item_count[index];
            other_ready <= (other_left == 0);
          end
        end else begin
          result_done[index] = 1;
          hwdata <= $urandom;
        end
      end else begin
        hwdata <= $urandom;
      end

      // Start the next address phase
      address_valid = 0;
      if (gap_left > 0) begin
        gap_left--;
        drive_idle();
      end else if (head != tail) begin
        index = head % QUEUE;
        head++;
        result_address_time[index] = $realtime;
        if (item_kind[index] == KIND_GAP) begin
          gap_left = item_count[index] - 1;
          result_done[index] = 1;
          drive_idle();
        end else begin
          address_valid = 1;
          address_ticket = head - 1;
          hsel <= item_venc[index];
          htrans <= item_trans[index];
          haddr <= item_addr[index];
          hwrite <= item_write[index];
          hsize <= item_size[index];
        end
      end else begin
        drive_idle();
      end
    end
  endtask

  // Queue one item and return its ticket
  task automatic push(input int kind, input bit venc, input logic [1:0] trans, input bit write,
                      input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                      input int count, output int ticket);
    int index;
    if (tail - head >= QUEUE - 4)
      fail("request queue full");
    ticket = tail;
    index = tail % QUEUE;
    item_kind[index] = kind;
    item_venc[index] = venc;
    item_trans[index] = trans;
    item_write[index] = write;
    item_addr[index] = addr;
    item_size[index] = size;
    item_wdata[index] = wdata;
    item_count[index] = count;
    result_done[index] = 0;
    result_error[index] = 0;
    result_data[index] = '0;
    result_waits[index] = 0;
    tail++;
  endtask

  // Wait for a ticket, sampling between edges
  task automatic wait_ticket(input int ticket, input int limit);
    int cycles;
    cycles = 0;
    while (!result_done[ticket % QUEUE]) begin
      @(negedge hclk);
      cycles++;
      if (cycles > limit)
        fail($sformatf("transfer %0d not finished after %0d hclk cycles", ticket, limit));
    end
  endtask

  // Queue a word transfer to the block
  task automatic push_word(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output int ticket);
    push(KIND_TRANSFER, 1, 2'b10, write, addr, 3'd2, wdata, 0, ticket);
  endtask

  // Queue a transfer to another slave with wait states
  task automatic push_other(input int waits, output int ticket);
    push(KIND_TRANSFER, 0, 2'b10, 1'($urandom), 12'($urandom), 3'd2, $urandom, waits, ticket);
  endtask

  // Queue idle cycles
  task automatic push_gap(input int cycles, output int ticket);
    push(KIND_GAP, 0, 2'b00, 0, 0, 0, 0, cycles, ticket);
  endtask

  // Queue an IDLE or BUSY cycle that selects the block
  task automatic push_address_only(input logic [1:0] trans, input bit write, input logic [11:0] addr,
                                   input logic [31:0] wdata, output int ticket);
    push(KIND_ADDRESS_ONLY, 1, trans, write, addr, 3'd2, wdata, 0, ticket);
  endtask

  // Drop everything in flight while the master is in reset
  task automatic flush();
    int index;
    while (head != tail) begin
      index = head % QUEUE;
      result_done[index] = 1;
      result_error[index] = 0;
      head++;
    end
  endtask

endmodule
