plugin -i slang
read_slang --top install_engine_template_miter -D LEMMAS_ASSUMED gold/template_hash.v gold/template_compare.v gold/bucket_table.v gold/table_sweep.v gold/refcount_table.v gold/install_engine.v gold/store_port.v gate/template_hash.v gate/template_compare.v gate/bucket_table.v gate/table_sweep.v gate/refcount_table.v gate/install_engine.v gate/store_port.v install_engine_template_miter.sv
hierarchy -top install_engine_template_miter
proc
flatten
techmap
opt -fast
setundef -zero
setundef -zero -init
