# Picture to an indexed palette

import pya

# Keep the picture small for the documents
# Run under klayout -zz -rd image=FILE, whose Qt can map the colours to a
# palette of 256 without dithering.
picture = pya.QImage(image)
if picture.isNull():
    raise RuntimeError(f"palette: cannot read {image}")
indexed = picture.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not indexed.save(image, "PNG", 9):
    raise RuntimeError(f"palette: cannot write {image}")
print(f"palette: {image} has {indexed.colorCount} colours")
