# TREE KEPT IN SETUP REPAIR
# laypnr's setup repair ends by closing near misses, which can also shift a few clock
# buffers; it then repairs hold again for the skew that it made (RSZ-9489). A level whose
# tree is planned by hand leaves that step out (keep_tree_in_repair in its route settings).
set setup_repair_options {-skip_last_gasp}
