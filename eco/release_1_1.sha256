1559ff36ddc308c415fd1ed307a8b4139dd969ad73c4c49d758cab87c5798cb4  build/penobscot_sqm/final.def
