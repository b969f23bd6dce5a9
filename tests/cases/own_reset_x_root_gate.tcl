# Faulted slice netlist for scripts/reset_x.py, with the root clock gate's enable tied low so that the
# slice flops see no edge in reset (portumna-raq design review, R4). Yosys, from IN and CELLS into OUT.
# fails: sin_ready
# fails: sout_valid
# fails: reg_init_done

yosys read_verilog -lib $::env(CELLS)
yosys read_verilog -lib -sv {*}[glob rtl/models/*.sv]
yosys read_verilog $::env(IN)
yosys hierarchy -top raq_slice
yosys select -assert-count 1 raq_slice/u_root_cg.u_icg
yosys cd raq_slice
yosys connect -port u_root_cg.u_icg ENA 1'b0
yosys cd
yosys write_verilog -noattr $::env(OUT)
