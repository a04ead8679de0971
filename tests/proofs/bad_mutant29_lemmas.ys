plugin -i slang
read_slang --top install_engine_lemmas gold/template_hash.v gold/template_compare.v gold/bucket_table.v gold/table_sweep.v gold/refcount_table.v gold/install_engine.v install_engine_lemmas.sv
hierarchy -top install_engine_lemmas
proc
flatten
techmap
opt -fast
setundef -zero
setundef -zero -init
