// cowbell_sch_u64: the derivative at 64 candidate users. It instantiates
// cowbell_sch with NUM_USERS = 64 (four score lanes, four profile macros,
// seven macros in all) and adds nothing: clock, modes, reset and every port
// name, width and edge are those of cowbell_sch. See the specification,
// section Derivative at 64 users.
module cowbell_sch_u64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        west_valid,
  input  logic [63:0] west_data,
  output logic        east_valid,
  output logic [63:0] east_data,

  input  logic [1:0]  carrier_id,
  input  logic        slot_strobe,

  output logic        grant_valid,
  output logic [31:0] grant_data,
  input  logic        grant_ready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  cowbell_sch #(
    .NUM_USERS (64)
  ) u_sch (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_valid  (west_valid),
    .west_data   (west_data),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .carrier_id  (carrier_id),
    .slot_strobe (slot_strobe),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_ready (grant_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
