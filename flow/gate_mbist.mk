# MBIST simulation of the RTL and the final netlist
