117cd6644bfabe36e613c3b01fca5858035f3d407ed7d79ecd1506b234ae7dbf  build/eco/final.def
