# Revision 2

# Move bit 1 of REVISION from its tie-low to its tie-high cell
eco_revision_bit 1 1
