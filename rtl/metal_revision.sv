// Metal-set revision field
module metal_revision #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Each bit has a tie cell of each polarity beside it, and the bit's value is the one that is
  // wired. A metal-only change sets a bit by moving its connection to the other cell.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
    logic high, low;

    (* keep *) sg13g2_tiehi tie_high (.L_HI(high));
    (* keep *) sg13g2_tielo tie_low  (.L_LO(low));

    if (VALUE[i]) begin : wired_high
      assign value[i] = high;
    end else begin : wired_low
      assign value[i] = low;
    end
  end

endmodule
