models/vqd_fault_pkg.sv
models/fakeram7_256x32.sv
models/fakeregfile_128x64.sv
tb/unit/ICGx1_ASAP7_75t_R.sv
rtl/vqd_icg.sv
rtl/vqd_fifo_ram.sv
rtl/vqd_codebook_ram.sv
rtl/vqd_intake.sv
rtl/vqd_bank_queue.sv
rtl/vqd_window.sv
rtl/vqd_gather.sv
rtl/vqd_decode.sv
tb/unit/tb_vqd_gather.sv
