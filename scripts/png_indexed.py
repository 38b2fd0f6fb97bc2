# ==========================================================================
# png_indexed.py
# Layout picture converted to an indexed-colour PNG
# ==========================================================================

# Run by KLayout: klayout -b -rd src=IN.png -rd dst=OUT.png -r scripts/png_indexed.py
import pya

image = pya.QImage(src)
if image.isNull():
    raise RuntimeError("png_indexed: cannot read " + src)
indexed = image.convertToFormat(pya.QImage.Format_Indexed8)
if not indexed.save(dst, "PNG"):
    raise RuntimeError("png_indexed: cannot write " + dst)
