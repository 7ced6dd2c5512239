// ===========================================================================
// head_buffer.sv   Eleven-cycle beat delay in two-port macros
// ===========================================================================

module head_buffer
  import brambling_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                write,
  input  logic [LANES*8-1:0]  write_data,
  input  logic                read,
  output logic [LANES*8-1:0]  read_data
);

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  // The read pointer starts 11 entries behind the write pointer (53 = -11
  // mod 64), the time from the write at edge 1 to the read at edge 12.

  logic [5:0] write_address;
  logic [5:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 6'd0;
      read_address  <= 6'd53;
    end
    else begin
      write_address <= write_address + 6'd1;
      read_address  <= read_address + 6'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Slot macros, lanes 8k to 8k+7 in slot k
  // ------------------------------------------------------------------------

  sram_64x64_2p u_slot0 (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[0*64 +: 64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[0*64 +: 64])
  );

  sram_64x64_2p u_slot1 (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[1*64 +: 64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[1*64 +: 64])
  );

  sram_64x64_2p u_slot2 (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[2*64 +: 64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[2*64 +: 64])
  );

  sram_64x64_2p u_slot3 (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[3*64 +: 64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[3*64 +: 64])
  );

  sram_64x64_2p u_slot4 (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[4*64 +: 64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[4*64 +: 64])
  );

  sram_64x64_2p u_slot5 (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[5*64 +: 64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[5*64 +: 64])
  );

  sram_64x64_2p u_slot6 (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[6*64 +: 64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[6*64 +: 64])
  );

  sram_64x64_2p u_slot7 (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[7*64 +: 64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[7*64 +: 64])
  );

endmodule
