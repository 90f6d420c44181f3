# Shared by the target scripts

set failures 0

proc verdict {ok line} {
  if {$ok} {
    puts "$line PASS"
  } else {
    puts "$line FAIL"
    incr ::failures
  }
}

proc fail {line} {
  verdict 0 $line
}

proc finish {name} {
  if {$::failures} {
    puts "$name: FAIL ($::failures)"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

proc require_env {name names} {
  foreach variable $names {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      fail "$name: $variable is not set"
    }
  }
  if {$::failures} {
    finish $name
  }
}

# Each database gets a dbDatabase of its own, so that several can be open at once.
proc open_block {path} {
  if {![file isfile $path] || ![file readable $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path}]} {
    return ""
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    return ""
  }
  return [$chip getBlock]
}

# fill, decap, tap and endcap cells
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}
