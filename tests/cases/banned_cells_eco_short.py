# ============================================================================
# banned_cells_eco_short.py : ECO ban lists without MAJIxp5
# ============================================================================

BANNED_EVERY_VT = [
    "AOI21xp33", "AOI21xp5", "AOI211xp5", "AOI22xp33", "AOI22xp5",
    "AOI221xp5", "AOI222xp33", "AOI31xp33", "AOI31xp67", "AOI311xp33",
    "AOI32xp33", "AOI321xp33", "AOI322xp5", "AOI33xp33", "AOI331xp33",
    "AOI332xp33", "AOI333xp33",
    "OAI21xp33", "OAI21xp5", "OAI211xp5", "OAI22xp33", "OAI22xp5",
    "OAI221xp5", "OAI222xp33", "OAI31xp33", "OAI31xp67", "OAI311xp33",
    "OAI32xp33", "OAI321xp33", "OAI322xp33", "OAI33xp33", "OAI331xp33",
    "OAI332xp33", "OAI333xp33",
    "A2O1A1Ixp33", "A2O1A1O1Ixp25", "O2A1O1Ixp33", "O2A1O1Ixp5",
]

BANNED_SLVT = [
    "INVxp33", "INVxp67", "INVx1", "INVx2",
    "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67",
    "BUFx2", "BUFx3",
]
