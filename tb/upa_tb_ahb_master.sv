`timescale 1ns/1ps

module upa_tb_ahb_master (
  input  logic        hclk,
  input  logic        flush,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [2:0]  request_size,
  input  logic [1:0]  request_trans,
  output logic        request_taken,

  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  output int          response_waits,

  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  logic        data_active;
  logic [31:0] address_wdata;
  int          waits;

  // the next address phase is presented while the current data phase
  // waits, as AHB-Lite allows, so transfers run back to back
  always @(posedge hclk or posedge flush) begin
    if (flush) begin
      ahb_hsel <= 1'b0;
      ahb_haddr <= '0;
      ahb_htrans <= 2'd0;
      ahb_hwrite <= 1'b0;
      ahb_hsize <= 3'd2;
      ahb_hwdata <= '0;
      address_wdata <= '0;
      data_active <= 1'b0;
      waits <= 0;
      request_taken <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
      response_waits <= 0;
    end else begin
      request_taken <= 1'b0;
      response_valid <= 1'b0;
      if (ahb_hreadyout) begin
        if (data_active) begin
          response_valid <= 1'b1;
          response_error <= ahb_hresp;
          response_data <= ahb_hrdata;
          response_waits <= waits;
        end
        data_active <= ahb_hsel;
        ahb_hwdata <= address_wdata;
        waits <= 0;
        if (request_valid) begin
          ahb_hsel <= 1'b1;
          ahb_haddr <= request_address;
          ahb_htrans <= request_trans;
          ahb_hwrite <= request_write;
          ahb_hsize <= request_size;
          address_wdata <= request_data;
          request_taken <= 1'b1;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'd0;
          ahb_hwrite <= 1'b0;
        end
      end else begin
        waits <= waits + 1;
      end
    end
  end

endmodule
