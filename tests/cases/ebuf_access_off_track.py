# fails: FLW-0933
# The turned SRAM moved east by half an M5 pitch, so no pin centre is on a track.
ram = block.findInst("u_ram")
x, y = ram.getLocation()
ram.setPlacementStatus("PLACED")
ram.setLocation(x + 24, y)
ram.setPlacementStatus("LOCKED")
