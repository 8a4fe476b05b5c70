# Recife-SME functional mode, 135 MHz grade: the 150 MHz grade's constraints with the core clock at
# 7.407 ns. Sign-off judges the same layout with these for the 135 MHz chip.
set ::recife_core_period 7.407
source [file join [file dirname [file normalize [info script]]] recife_sme_func.sdc]
