76128fc3d68ba0d79488941b3a952858  release 1.0 routed chip, build/jarrah_chip/final.odb
