# Resistance of one cut of each via layer, in ohms
# The technology LEF gives the cut layers none, so extraction would take every
# via as free. The figures are the kit's typical ones (rcl1 for mcon, rcvia to
# rcvia4) from its r+c parameter deck for ngspice.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
