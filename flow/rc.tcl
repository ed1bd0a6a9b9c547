# the layout tool's own commands, behind the project's procedures
source tools/layout.tcl

# the platform's wire values for estimates
source $platform/setRC.tcl

# The platform's script also writes the cut layers' resistance into the database, in kilohms where the
# extraction reads ohms, and every saved stage keeps that. The technology LEF's ohms a cut are put back, as
# sign-off's extraction reads them.
set handle [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER (\w+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.eE+-]+)} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $handle

# Sign-off scales the kit's nominal extraction by the spread of its other rule sets: 1.12 at the slow corner
# and 0.88 at the fast one. The router extracts one model of one file, so each corner reads its own copy.
set rules_nominal $platform/IHP_rcx_patterns.rules
set rules_late build/rcx/late.rules
set rules_early build/rcx/early.rules
set corner_rules [dict create slow_1p08V_125C $rules_late typ_1p20V_25C $rules_nominal fast_1p32V_m40C $rules_early]
default_extraction_rules $rules_late
