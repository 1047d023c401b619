# 1.15 GHz GRADE
# Settings of the top's stages that differ from the 1.06 GHz grade's. The
# constraints give the period; everything else is in the stage files.
