# Layout settings of the 1.125 GHz grade, read after flow/settings.tcl
# The grade keeps the floorplan, slices and Vt settings of release 1.1 unless set again here.

# pins
set pin_abstract views/1.1/mmse_detector.lef
