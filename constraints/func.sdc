# Functional mode
set sdc_mode func
source constraints/hdbtrx.sdc
