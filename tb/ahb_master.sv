// ----------------------------------------------------------------------------
// ahb_master.sv    AHB-Lite master for register accesses
// ----------------------------------------------------------------------------

module ahb_master #(
  parameter real SAMPLE_NS = 0.05
) (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int RESULT_OKAY    = 0;
  localparam int RESULT_ERROR   = 1;
  localparam int RESULT_ABORTED = 2;
  localparam int RESULT_HUNG    = 3;

  localparam int WAIT_LIMIT = 400;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] read_data;
    int          result;
    int          wait_states;
  } access_t;

  access_t     queue [$];
  access_t     done [$];
  int          protocol_errors = 0;
  int          longest_wait = 0;
  bit          busy = 0;

  // Sampled just after each falling edge, valid for the next rising edge
  logic        sampled_readyout = 1'b1;
  logic        sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic        error_first_cycle = 1'b0;

  assign hready = hreadyout;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = '0;
  end

  function void protocol_fail(string text);
    protocol_errors++;
    $display("BENCH ERROR AHB %s at %0t", text, $time);
  endfunction

  // --------------------------------------------------------------------------
  // Pipelined transfers
  // --------------------------------------------------------------------------

  // Runs every access in queue, overlapping each address phase with the
  // previous data phase, and leaves the results in done.
  task automatic run();
    int     address_index;
    int     data_index;
    int     total;
    int     waited;
    bit     aborted;

    busy          = 1;
    done.delete();
    total         = queue.size();
    address_index = 0;
    data_index    = -1;
    waited        = 0;
    aborted       = 0;
    error_first_cycle = 0;

    while ((address_index < total || data_index >= 0) && !aborted) begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1;
        break;
      end

      // Drive the phases for the coming rising edge
      if (address_index < total) begin
        hsel   = 1'b1;
        htrans = NONSEQ;
        haddr  = queue[address_index].address;
        hwrite = queue[address_index].write;
        hsize  = queue[address_index].size;
      end else begin
        hsel   = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
      end
      if (data_index >= 0)
        hwdata = queue[data_index].write ? queue[data_index].data : 32'hDEAD_BEEF;

      #(SAMPLE_NS);
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      sampled_readyout = hreadyout;
      sampled_resp     = hresp;
      sampled_rdata    = hrdata;

      // Two-cycle error response
      if (sampled_resp && !sampled_readyout)
        error_first_cycle = 1;
      else if (sampled_resp && sampled_readyout && !error_first_cycle)
        protocol_fail("error response without its first cycle");
      else if (!sampled_resp && error_first_cycle)
        protocol_fail("error response dropped after its first cycle");

      if (data_index < 0 && !sampled_readyout && !error_first_cycle)
        protocol_fail("slave not ready with no transfer in its data phase");

      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      if (sampled_readyout) begin
        error_first_cycle = 0;
        if (data_index >= 0) begin
          queue[data_index].read_data   = sampled_rdata;
          queue[data_index].result      = sampled_resp ? RESULT_ERROR : RESULT_OKAY;
          queue[data_index].wait_states = waited;
          if (waited > longest_wait)
            longest_wait = waited;
        end
        waited = 0;
        if (address_index < total) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
      end else begin
        waited++;
        if (waited > WAIT_LIMIT) begin
          protocol_fail($sformatf("transfer to %03h held for %0d cycles", queue[data_index].address, waited));
          queue[data_index].result = RESULT_HUNG;
          aborted = 1;
        end
      end
    end

    // Bus idle, and the rest marked aborted
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (aborted) begin
      for (int i = 0; i < total; i++)
        if (i >= address_index || i == data_index)
          if (queue[i].result != RESULT_HUNG)
            queue[i].result = RESULT_ABORTED;
    end
    foreach (queue[i])
      done.push_back(queue[i]);
    queue.delete();
    busy = 0;
  endtask

  // --------------------------------------------------------------------------
  // Single accesses
  // --------------------------------------------------------------------------

  function automatic void add(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
    access_t item;
    item.write       = write;
    item.address     = address;
    item.size        = size;
    item.data        = data;
    item.read_data   = 'x;
    item.result      = RESULT_ABORTED;
    item.wait_states = 0;
    queue.push_back(item);
  endfunction

  // Transfers run in one process of their own, so that callers stay small
  bit request = 0;

  initial begin : server
    forever begin
      wait (request);
      run();
      request = 0;
    end
  end

  task automatic start();
    request = 1;
    wait (!request);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [2:0] size, output logic [31:0] read_data, output int result);
    while (busy || request)
      @(posedge hclk);
    add(write, address, data, size);
    start();
    read_data = done[0].read_data;
    result    = done[0].result;
  endtask

endmodule
