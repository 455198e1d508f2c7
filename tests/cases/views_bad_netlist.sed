# Hand-off netlist with a planted fault: the antenna diodes are left out, as in the flow's own netlist
/^ *sg13g2_antennanp /d
