# ------------------------------------------------------------------
# mcs_sram_gating.sby
# Proof that SRAM clock gating changes no word or read
# ------------------------------------------------------------------

# The fault tasks read a wrapper with a wrong gate enable, written to
# build/formal/fault by make, and must fail.
[tasks]
vc_ram
vc_ram_fault
queue_ram
queue_ram_fault

[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
vc_ram: read_slang icg_cell.sv mcs_clock_gate.sv fakeram_256x128.sv mcs_vc_ram.sv mcs_sram_gating.sv --top mcs_vc_ram_gating
vc_ram_fault: read_slang icg_cell.sv mcs_clock_gate.sv fakeram_256x128.sv mcs_vc_ram.sv mcs_sram_gating.sv --top mcs_vc_ram_gating
vc_ram: prep -top mcs_vc_ram_gating
vc_ram_fault: prep -top mcs_vc_ram_gating
queue_ram: read_slang icg_cell.sv mcs_clock_gate.sv fakeregfile_128x64.sv mcs_queue_ram.sv mcs_sram_gating.sv --top mcs_queue_ram_gating
queue_ram_fault: read_slang icg_cell.sv mcs_clock_gate.sv fakeregfile_128x64.sv mcs_queue_ram.sv mcs_sram_gating.sv --top mcs_queue_ram_gating
queue_ram: prep -top mcs_queue_ram_gating
queue_ram_fault: prep -top mcs_queue_ram_gating

[files]
icg_cell.sv
mcs_sram_gating.sv
../rtl/common/mcs_clock_gate.sv
vc_ram: ../tb/macros/fakeram_256x128.sv
vc_ram: ../rtl/top/mcs_vc_ram.sv
vc_ram_fault: ../tb/macros/fakeram_256x128.sv
vc_ram_fault: ../build/formal/fault/mcs_vc_ram.sv
queue_ram: ../tb/macros/fakeregfile_128x64.sv
queue_ram: ../rtl/top/mcs_queue_ram.sv
queue_ram_fault: ../tb/macros/fakeregfile_128x64.sv
queue_ram_fault: ../build/formal/fault/mcs_queue_ram.sv
