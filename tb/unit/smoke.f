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
rtl/vqd_intake.sv
rtl/vqd_bank_queue.sv
rtl/vqd_window.sv
rtl/vqd_gather.sv
rtl/vqd_decode.sv
rtl/vqd_hadamard.sv
rtl/vqd_signflip.sv
rtl/vqd_bf16.sv
rtl/vqd_outbuf.sv
rtl/vqd_axil_slave.sv
rtl/vqd_counters.sv
rtl/vqd_ctrl.sv
rtl/vqd_bist.sv
rtl/gurkha_vqd.sv
tb/unit/tb_gurkha_smoke.sv
