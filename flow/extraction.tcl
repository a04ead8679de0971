# Extraction settings

# Give the cuts the resistance of the platform's estimates
# Neither the extraction rules nor the technology LEF hold one.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
