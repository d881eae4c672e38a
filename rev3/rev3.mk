# Revision 3, included by the Makefile after rev2/rev2.mk
#
# Revision 3 is revision 2's sources, synthesized as they are, laid out
# anew on release 1.0's floorplan in both grades, with the SRAMs clocked
# early by a branch of the clock tree of their own and with spare cells for
# metal-only changes. make REVISION=rev3 and make GRADE=1200 REVISION=rev3
# build them under build/tce_rev3/ and build/tce_1200_rev3/.

.PHONY: rev3-src

# The revision has no sources of its own.
rev3-src: rev2-src
