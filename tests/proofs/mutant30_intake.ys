plugin -i slang
read_slang --top install_intake_miter -D SLICE_UNUSED gold/template_hash.v gold/install_intake.v gate/template_hash.v gate/install_intake.v install_intake_miter.sv
hierarchy -top install_intake_miter
proc
flatten
techmap
opt -fast
setundef -zero
setundef -zero -init
