# shellcheck shell=bash

# The RTL instantiates ICGx1, INVx1 and AO22x2 directly. Verilator does not take the kit's UDP models of them,
# so they are modelled from their Liberty functions.
write_cell_models() {
    cat > "$1" << 'CELLS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
CELLS
}

# blocks until fewer than the given number of background jobs run
wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$1" ]; do
        wait -n
    done
}
