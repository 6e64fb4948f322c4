a190c6a5ef5221c5f8fd55c802bb1547  release 1.1 routed chip, build/jarrah_chip_eco/final.odb
