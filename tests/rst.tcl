# =============================================================================
# rst.tcl
# Tables and paragraphs for generated reports
# =============================================================================

# Simple reStructuredText table, columns as wide as their widest cell
proc rst_table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set format [join [lmap width $widths {string cat %- $width s}] "  "]
    set rule   [format $format {*}[lmap width $widths {string repeat = $width}]]
    set lines  [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    return [join [lappend lines $rule] \n]
}

# Words filled to 76 columns
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    return [join [lappend lines $line] \n]
}
