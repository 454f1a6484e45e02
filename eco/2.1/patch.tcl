# INFO REVISION FIELD
# Bit 4 of the read value gains the INFO term: acc_rdata[4] loads 1 on a read of 0x004. The
# 2.0 netlist holds no net for the INFO decode, but _089752_ is low for addresses 0x004 and
# 0x005, _065171_ is high for a write or an odd address, and net10713 is high when the read
# value is taken. The AND5 of bit 4 (_173154_) takes the regularization term on pin E from an
# OR2 (_173151_). An AOI22 takes that OR2's function from the inverted inputs of the OR2 and
# adds the INFO term, so pin E goes low on an INFO read as on a regularization read with bit 4 set.
#   eco21_info_read = !(_089752_ | _065171_)
#   eco21_rdata4_term = !(_089750_ & _038995_) & !(eco21_info_read & net10713)
set eco_nets {eco21_info_read eco21_rdata4_term}

# instance pin net
set eco_connect {
  spare_c00r2_nor_x1   A  _089752_
  spare_c00r2_nor_x1   B  _065171_
  spare_c00r2_nor_x1   Y  eco21_info_read
  spare_c00r2_aoi22_x1 A1 _089750_
  spare_c00r2_aoi22_x1 A2 _038995_
  spare_c00r2_aoi22_x1 B1 eco21_info_read
  spare_c00r2_aoi22_x1 B2 net10713
  spare_c00r2_aoi22_x1 Y  eco21_rdata4_term
  _173154_             E  eco21_rdata4_term
}
