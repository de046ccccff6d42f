// =============================================================================
// bev_tb_ahb_master.sv
// Pipelined AHB-Lite master and bus protocol monitor
// =============================================================================

`timescale 1ns/1ps

module bev_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import bev_tb_pkg::*;

  localparam int DEPTH         = 4096;
  localparam int STALL_TIMEOUT = 2000;

  // ---------------------------------------------------------------------------
  // Transfer list and results
  // ---------------------------------------------------------------------------

  logic        list_write  [DEPTH];
  logic [15:0] list_addr   [DEPTH];
  logic [31:0] list_wdata  [DEPTH];
  logic [2:0]  list_size   [DEPTH];
  logic [1:0]  list_trans  [DEPTH];
  logic [2:0]  list_burst  [DEPTH];
  logic [3:0]  list_prot   [DEPTH];
  logic        list_other  [DEPTH];
  int          list_count;

  int          result_resp         [DEPTH];
  logic [31:0] result_rdata        [DEPTH];
  int          result_waits        [DEPTH];
  realtime     result_address_time [DEPTH];

  int          errors;
  longint      completed;
  bit          in_data_phase;
  int          other_waits = 2;

  task automatic clear();
    list_count = 0;
  endtask

  task automatic add(input bit write, input logic [15:0] address, input logic [31:0] data,
                     input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                     input bit other = 1'b0, input logic [2:0] burst = 3'd0,
                     input logic [3:0] prot = 4'b0011);
    if (list_count >= DEPTH) begin
      errors++;
      $display("[%0.1f ns] CHECK FAILED: transfer list full", $realtime);
      return;
    end
    list_write[list_count] = write;
    list_addr[list_count]  = address;
    list_wdata[list_count] = data;
    list_size[list_count]  = size;
    list_trans[list_count] = trans;
    list_burst[list_count] = burst;
    list_prot[list_count]  = prot;
    list_other[list_count] = other;
    result_resp[list_count]         = RESP_ABORTED;
    result_rdata[list_count]        = '0;
    result_waits[list_count]        = 0;
    result_address_time[list_count] = 0.0;
    list_count++;
  endtask

  // ---------------------------------------------------------------------------
  // Bus drive
  // ---------------------------------------------------------------------------

  initial begin
    hsel   = 1'b1;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  task automatic drive_address(input int index);
    hsel   <= #(DRIVE_DELAY) !list_other[index];
    haddr  <= #(DRIVE_DELAY) list_addr[index];
    htrans <= #(DRIVE_DELAY) list_trans[index];
    hwrite <= #(DRIVE_DELAY) list_write[index];
    hsize  <= #(DRIVE_DELAY) list_size[index];
    hburst <= #(DRIVE_DELAY) list_burst[index];
    hprot  <= #(DRIVE_DELAY) list_prot[index];
  endtask

  task automatic drive_idle();
    hsel   <= #(DRIVE_DELAY) 1'b1;
    htrans <= #(DRIVE_DELAY) TRANS_IDLE;
    hwrite <= #(DRIVE_DELAY) 1'b0;
    hburst <= #(DRIVE_DELAY) 3'd0;
  endtask

  // Runs the list back to back, address phase of one transfer over the data
  // phase of the one before. With aligned set the caller stands just after a
  // rising edge of hclk, so the first address phase starts in this cycle.
  task automatic run(input bit aligned = 1'b0);
    int address_index;
    int data_index;
    int next_index;
    int stall;

    if (!aligned)
      @(posedge hclk);
    if (list_count == 0)
      return;

    drive_address(0);
    address_index    = 0;
    data_index       = -1;
    next_index       = 1;
    stall            = 0;

    while (address_index >= 0 || data_index >= 0) begin
      @(posedge hclk);

      // A bus reset ends every transfer that has not completed.
      if (!hresetn) begin
        drive_idle();
        in_data_phase    = 1'b0;
        return;
      end

      if (hready) begin
        if (data_index >= 0) begin
          result_resp[data_index]  = hresp ? RESP_ERROR : RESP_OKAY;
          result_rdata[data_index] = hrdata;
          result_waits[data_index] = stall;
          completed++;
          if (!list_write[data_index] && !list_other[data_index] &&
              list_trans[data_index] == TRANS_NONSEQ && !hresp && $isunknown(hrdata)) begin
            errors++;
            $display("[%0.1f ns] CHECK FAILED: hrdata unknown on a read of 0x%04h", $realtime,
                     list_addr[data_index]);
          end
        end
        // This edge samples the address phase of the next transfer.
        if (address_index >= 0)
          result_address_time[address_index] = $realtime;
        data_index = address_index;
        if (data_index >= 0)
          hwdata <= #(DRIVE_DELAY) list_wdata[data_index];
        stall = 0;
        if (next_index < list_count) begin
          drive_address(next_index);
          address_index = next_index;
          next_index++;
        end else begin
          drive_idle();
          address_index = -1;
        end
        in_data_phase    = data_index >= 0;
      end else begin
        stall++;
        if (stall > STALL_TIMEOUT) begin
          errors++;
          $display("[%0.1f ns] CHECK FAILED: transfer to 0x%04h stalled for %0d hclk cycles",
                   $realtime, list_addr[data_index], stall);
          drive_idle();
          in_data_phase    = 1'b0;
          return;
        end
      end
    end
  endtask

  task automatic single(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input bit aligned, output int resp, output logic [31:0] rdata,
                        input logic [2:0] size = 3'd2);
    clear();
    add(write, address, data, size);
    run(aligned);
    resp  = result_resp[0];
    rdata = result_rdata[0];
  endtask

  // ---------------------------------------------------------------------------
  // Second slave and data phase tracking
  // ---------------------------------------------------------------------------

  // A second slave on the same bus inserts wait states, so that the block
  // sees hready low while it is not selected.
  bit dphase_other;
  bit dphase_idle;
  bit dphase_transfer;
  int other_count;
  bit error_first;

  assign hready = dphase_other ? (other_count == 0) : hreadyout;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dphase_other    <= 1'b0;
      dphase_idle     <= 1'b1;
      dphase_transfer <= 1'b0;
      other_count     <= 0;
    end else if (hready) begin
      dphase_other    <= !hsel && htrans == TRANS_NONSEQ;
      dphase_idle     <= hsel && (htrans == TRANS_IDLE || htrans == TRANS_BUSY);
      dphase_transfer <= hsel && htrans == TRANS_NONSEQ;
      other_count     <= (!hsel && htrans == TRANS_NONSEQ) ? other_waits : 0;
    end else if (other_count > 0) begin
      other_count <= other_count - 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol monitor
  // ---------------------------------------------------------------------------

  bit was_in_reset;

  always @(posedge hclk) begin
    if (!hresetn) begin
      was_in_reset = 1'b1;
      error_first  = 1'b0;
      if (hreadyout !== 1'b1) begin
        errors++;
        $display("[%0.1f ns] CHECK FAILED: hreadyout not high during hresetn", $realtime);
      end
    end else if (was_in_reset && $isunknown({hreadyout, hresp})) begin
      errors++;
      $display("[%0.1f ns] CHECK FAILED: hreadyout or hresp unknown", $realtime);
    end else begin
      if (dphase_idle && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        errors++;
        $display("[%0.1f ns] CHECK FAILED: IDLE or BUSY transfer without a zero-wait OKAY", $realtime);
      end
      if (dphase_transfer) begin
        if (!hreadyout && hresp) begin
          if (error_first) begin
            errors++;
            $display("[%0.1f ns] CHECK FAILED: ERROR response held low for two cycles", $realtime);
          end
          error_first = 1'b1;
        end else if (hreadyout) begin
          if (hresp && !error_first) begin
            errors++;
            $display("[%0.1f ns] CHECK FAILED: ERROR response without its first cycle", $realtime);
          end
          if (!hresp && error_first) begin
            errors++;
            $display("[%0.1f ns] CHECK FAILED: ERROR response ended with OKAY", $realtime);
          end
          error_first = 1'b0;
        end else if (error_first) begin
          errors++;
          $display("[%0.1f ns] CHECK FAILED: wait state after the first ERROR cycle", $realtime);
          error_first = 1'b0;
        end
      end
    end
  end

endmodule
