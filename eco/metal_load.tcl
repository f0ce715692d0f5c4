# The spliced DEF becomes the database that the flow's final stage reads.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT_DIR)/eco.def
write_db $::env(ECO_RESULT)
