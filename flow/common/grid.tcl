# Strap geometry in um, shared by the power grid and the pin slots
# (offset from the core edge, width, spacing between VDD and VSS, pitch)
set ::rsv_straps {
  M5 {0.300 0.120 0.072 5.4}
  M6 {0.513 0.288 0.096 5.4}
}
