# Leave rxo_class without reset in a copy of the receive skid
#
# sed -f unreset_rxo_class.sed rtl/port/afwd_port_rx_skid.sv > COPY
#
# The register is loaded only with a flit, so it stays unknown from reset until the first flit leaves on rxo.

/^ *rxo_class <= 1'b0;$/d
