# Pending-word clusters

# Place each word of the interrupt pending bits as one cluster
# Left to the placer, bit b of all 32 words sits together, so each word's clock gate and its clones
# spread over the whole array and the word's enable reaches them through long buffer chains. As a
# cluster, the word keeps its gate among its registers and only the shared bit nets cross the array.
set block [ord::get_db_block]
set words {}
foreach inst [$block getInsts] {
  if {[regexp {u_pending\.g_word\\\[(\d+)\\\]\.(word_q|u_gate)} [$inst getName] -> word]} {
    dict lappend words $word $inst
  }
}
if {[dict size $words] != 32} {
  error "pending_clusters: found [dict size $words] pending words, not 32"
}

# Add the driver of each word's enable, when it drives nothing else
dict for {word members} $words {
  foreach inst $members {
    set gate [$inst findITerm ENA]
    if {$gate eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [[$gate getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver ne "" && $loads == 1 && [[$driver getMaster] isCore]} {
      dict lappend words $word $driver
    }
  }
}

# Create the clusters
set cells 0
dict for {word members} $words {
  placement_cluster [lmap inst $members {$inst getName}]
  incr cells [llength $members]
}
puts "pending_clusters: 32 clusters of $cells cells"
