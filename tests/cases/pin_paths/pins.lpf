# ============================================================================
# pins.lpf   four QSPI pins of the pin path test
# ============================================================================
FREQUENCY PORT "qspi_sck"   50.0 MHz;
LOCATE COMP "qspi_sck"      SITE "A12";
LOCATE COMP "qspi_cs_n"     SITE "B4";
LOCATE COMP "qspi_io[0]"    SITE "A4";
LOCATE COMP "qspi_io[1]"    SITE "D5";
