# CELL LIBERTY
# Revision 0.1.4 of the cell Liberty (the kit's own folder) gives every input
# pin a capacitance range, and the timer loads late paths with its top and
# early paths with its bottom. Its delay and check tables equal those of 0.1.3
# (the flow platform's copy), so 0.1.4 is the worse of the two for setup at the
# slow corner and for hold at the fast one, and the flow times and repairs
# with it by default. SLOW_CELL_REVISION or FAST_CELL_REVISION set to 0.1.3
# picks the platform's copy for that corner.
SLOW_CELL_REVISION ?= 0.1.4
FAST_CELL_REVISION ?= 0.1.4
CELL_LIB_DIR_0.1.3 = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_LIB_DIR_0.1.4 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SLOW_CELL_LIB_DIR = $(CELL_LIB_DIR_$(SLOW_CELL_REVISION))
FAST_CELL_LIB_DIR = $(CELL_LIB_DIR_$(FAST_CELL_REVISION))
