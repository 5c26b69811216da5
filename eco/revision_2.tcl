# Revision 1

# Move bit 0 of REVISION from its tie-low to its tie-high cell
eco_revision_bit 0 1
