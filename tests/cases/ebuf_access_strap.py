# fails: FLW-0934
# A VDD strap on M5 dropped over the landing of one SRAM pin.
pin = block.findInst("u_ram").findITerm("rd_out[0]").getBBox()
centre = (pin.xMin() + pin.xMax()) // 2
strap = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
odb.dbSBox.create(strap, db_tech.findLayer("M5"), centre - 60, pin.yMin() - 540, centre + 60, pin.yMin(), "STRIPE")
