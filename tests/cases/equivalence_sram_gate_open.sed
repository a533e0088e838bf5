# Read clock gate of slice 0's queue SRAM held open
/u_slice0\.u_queue_ram\.u_read_clock_gate\.u_icg/,/);/s/\.ENA([^)]*)/.ENA(1'b1)/
