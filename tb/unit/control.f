models/vqd_fault_pkg.sv
models/fakeram7_256x32.sv
models/fakeram7_128x64.sv
models/fakeregfile_128x64.sv
rtl/vqd_icg.sv
rtl/vqd_sync.sv
rtl/vqd_clkrst.sv
rtl/vqd_codebook_ram.sv
rtl/vqd_sign_ram.sv
rtl/vqd_fifo_ram.sv
rtl/vqd_axil_slave.sv
rtl/vqd_counters.sv
rtl/vqd_ctrl.sv
rtl/vqd_bist.sv
tb/unit/tb_vqd_control.sv
