# Cut resistances for extraction

# Give the cuts resistance
# The technology LEF leaves every cut at zero ohms, so the extraction priced
# no via: run 27's memory clock pins arrived 12 ps earlier in the flow's
# extraction than in sign-off's, which gives the cuts the platform's via
# figures. The same figures are used here, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
