models/vqd_fault_pkg.sv
models/fakeram7_128x64.sv
tb/unit/ICGx1_ASAP7_75t_R.sv
rtl/vqd_icg.sv
rtl/vqd_sign_ram.sv
rtl/vqd_hadamard.sv
rtl/vqd_signflip.sv
rtl/vqd_bf16.sv
rtl/vqd_outbuf.sv
tb/unit/vqd_outpath_ref.sv
tb/unit/tb_vqd_outpath.sv
