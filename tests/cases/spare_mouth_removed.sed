# One mouth module of the spare sea taken out of a layout: the sea check must miss its mouth
/^ *- spare_mouth_1_/d
