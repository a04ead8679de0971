plugin -i slang
read_slang --top install_engine_gates_miter gold/template_hash.v gold/template_compare.v gold/bucket_table.v gold/table_sweep.v gold/refcount_table.v gold/install_engine.v gate/template_hash.v gate/template_compare.v gate/bucket_table.v gate/table_sweep.v gate/refcount_table.v gate/install_engine.v install_engine_gates_miter.sv
hierarchy -top install_engine_gates_miter
proc
flatten
techmap
opt -fast
setundef -zero
setundef -zero -init
