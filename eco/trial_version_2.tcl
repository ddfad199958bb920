# Trial of the metal-only procedure: IDCODE version field 0x1 to 0x2
set_revision tap 0x2
