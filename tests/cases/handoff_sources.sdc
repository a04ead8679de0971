# Mode func constraints that still lean on the project's files

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. constraints func.sdc]
