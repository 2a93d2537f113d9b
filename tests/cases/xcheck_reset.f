rtl/whitney_pkg.sv
tb/stash_tb_pkg.sv
-y rtl
-y tb/macros
+libext+.sv
tb/stash_slice_tb.sv
