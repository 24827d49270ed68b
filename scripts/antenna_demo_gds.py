# A bad input for the GDS antenna check: one sg13g2_inv_1 whose input carries 0.3 x 200.5 um of Metal1, a ratio
# of about 249 against its gate area, with no diffusion on the net. The check must fail on it.
# usage: klayout -zz -rd cell_gds=KIT_CELL_GDS -rd out=GDS -r scripts/antenna_demo_gds.py
import klayout.db as db

layout = db.Layout()
layout.read(cell_gds)
top = layout.create_cell("antenna_demo")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
metal1 = layout.layer(8, 0)
# From the input pin (0.31 to 0.625, 1.52 to 1.85 in the cell) away from the output.
top.shapes(metal1).insert(db.DBox(-200.0, 1.6, 0.5, 1.9))
layout.write(out)
