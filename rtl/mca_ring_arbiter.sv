// Fixed-priority access to the ring macros: warp, then sensor write, then search.
module mca_ring_arbiter
  import mca_pkg::*;
(
  input  logic [RING_MACROS-1:0]   warp_read,
  input  logic [9*RING_MACROS-1:0] warp_addr,
  input  logic                     write_request,
  input  logic [2:0]               write_macro,
  input  logic [8:0]               write_address,
  input  logic [RING_MACROS-1:0]   search_read,
  input  logic [9*RING_MACROS-1:0] search_addr,
  output logic [RING_MACROS-1:0]   search_grant,
  output logic                     write_grant,
  output logic [RING_MACROS-1:0]   macro_select,
  output logic [RING_MACROS-1:0]   macro_write,
  output logic [9*RING_MACROS-1:0] macro_address
);

  logic [RING_MACROS-1:0] write_wanted;

  // PRIORITY
  always_comb begin
    for (int m = 0; m < RING_MACROS; m++) begin
      write_wanted[m] = write_request && (write_macro == 3'(m));
      macro_write[m] = write_wanted[m] && !warp_read[m];
      search_grant[m] = search_read[m] && !warp_read[m] && !write_wanted[m];
      macro_select[m] = warp_read[m] || write_wanted[m] || search_read[m];
      if (warp_read[m]) begin
        macro_address[9*m +: 9] = warp_addr[9*m +: 9];
      end else if (write_wanted[m]) begin
        macro_address[9*m +: 9] = write_address;
      end else begin
        macro_address[9*m +: 9] = search_addr[9*m +: 9];
      end
    end
  end

  assign write_grant = |macro_write;

endmodule
