# A bad edit list for the metal-only change stage: the output of a spare buffer joins a net that a
# register input's driver already drives, so that net has two drivers and the stage must stop.
connect spare_9_bufx2_0 A _15721_
connect spare_9_bufx2_0 Y _15721_
