# ------------------------------------------------------------------
# equivalence_swapped_pins.sed
# Swaps D and SI of one scan flip-flop in a netlist copy
# ------------------------------------------------------------------
# Bit 0 of the credit count then loads the previous flip-flop of its
# chain, as after a stitch that took the wrong pin.
/^ SDFH[^ ]* \\u_credit\.outstanding\[0\]\$/,/);$/{
s/\.D(/.SWAP(/
s/\.SI(/.D(/
s/\.SWAP(/.SI(/
}
