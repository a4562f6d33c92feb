// Count updates for both outcomes of the admission ahead
module pbm_tally_alt
  import pbm_pkg::*;
(
  // source count if the admission ahead is dropped, and if admitted
  input  logic [COUNT_W-1:0] count_dropped,
  input  logic [COUNT_W-1:0] count_admitted,

  // this operation
  input  logic [4:0] pending,
  input  logic [LW-1:0] cells,
  input  logic signed [LW+1:0] offset,
  input  logic admission,

  output logic [COUNT_W-1:0] dropped_base,
  output logic [COUNT_W-1:0] dropped_second,
  output logic [COUNT_W-1:0] admitted_base,
  output logic [COUNT_W-1:0] admitted_second
);

  pbm_tally_update u_dropped (
    .count(count_dropped),
    .pending(pending),
    .cells(cells),
    .offset(offset),
    .admission(admission),
    .base(dropped_base),
    .second(dropped_second)
  );

  pbm_tally_update u_admitted (
    .count(count_admitted),
    .pending(pending),
    .cells(cells),
    .offset(offset),
    .admission(admission),
    .base(admitted_base),
    .second(admitted_second)
  );

endmodule
