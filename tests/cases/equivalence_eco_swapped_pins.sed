# ------------------------------------------------------------------
# equivalence_eco_swapped_pins.sed
# Swaps A1 and B of one ECO gate in a netlist copy
# ------------------------------------------------------------------
# The gate is an AO21 that the ECO added, which then
# computes A1 | (B & A2) in place of (A1 & A2) | B.
/^ AO21x1_ASAP7_75t_R eco_23832 /,/);$/{
s/\.A1(/.SWAP(/
s/\.B(/.A1(/
s/\.SWAP(/.B(/
}
