tb/unit/ICGx1_ASAP7_75t_R.sv
rtl/vqd_icg.sv
rtl/vqd_bf16.sv
tb/unit/vqd_outpath_ref.sv
tb/unit/tb_vqd_bf16.sv
